include = ["signoff/ddm_point.limits.toml", "signoff/ddm_point.settings.toml"]
design = "designs/ddm_point.json"

[files]
synth = "build/ddm_point/synth/ddm_point.v"
def = "build/ddm_point/final/6_final.def"
gds = "build/ddm_point/final/6_final.gds"
