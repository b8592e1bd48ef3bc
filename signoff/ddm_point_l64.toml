include = ["signoff/ddm_point_l64.limits.toml", "signoff/ddm_point.settings.toml"]
design = "build/l64/src/designs/ddm_point_l64.json"

[files]
synth = "build/ddm_point_l64/synth/ddm_point_l64.v"
def = "build/ddm_point_l64/final/6_final.def"
gds = "build/ddm_point_l64/final/6_final.gds"
