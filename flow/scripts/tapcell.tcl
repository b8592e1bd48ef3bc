# the kit has no tap or end cap cells, so rows are only cut around macros
#
# At the top the rows reach closer to the copies' sides than the halos, so
# that the readout column beside the turned readout SRAM holds its capture
# registers.
source $::env(FLOORPLAN_TCL)
set halo [dict get $::floorplan halo_side]
cut_rows -halo_width_x [dict get $::floorplan row_gap] -halo_width_y $halo
