# laypnr's repairs also buffer nets against crosstalk, which no limit of the
# design asks for and which cost a top thousands of buffers, so it is off
set_signoff_parts -noise_cures 0
