include = ["signoff/ddm_point.limits.toml", "signoff/ddm_point.settings.toml"]
name = "ddm_point-twos"
design = "build/twos/src/designs/ddm_point.json"

# the two's complement sample code, made on the routed partition of the release by rewiring spare cells;
# -D layout=build/ddm_point/final runs the variant's checks on the release's layout
[vars]
layout = "build/twos/ddm_point/final"

[files]
synth = "build/twos/ddm_point/synth/ddm_point.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/ddm_point/final/6_final.def"
keep = ["base_layers", "netlist", "pins", "outline"]
except = ["spare_*", "sample_direct[0]$_DFF_PN0_", "sample_direct[2]$_DFF_PN0_", "sample_reflected[0]$_DFF_PN0_", "sample_reflected[2]$_DFF_PN0_"]
reason = "the change is made in metal alone: four spare exclusive-or gates are taken off their tie cells and wired in front of the magnitude bits of the sample input register, whose D pins move onto the gates' outputs, and only the nets that they touch are routed again"
