include = ["signoff/ddm_top.limits.toml", "signoff/ddm_top.settings.toml"]
name = "ddm_top-twos"
design = "build/twos/src/designs/ddm_top.json"

# the top of the release around the partition of the two's complement sample code
[files]
synth = "build/ddm_top/synth/ddm_top.v"
def = "build/twos/ddm_top/final/6_final.def"
gds = "build/twos/ddm_top/final/6_final.gds"

[frozen]
start = "build/ddm_top/final/6_final.def"
keep = ["base_layers", "netlist", "pins", "outline"]
reason = "the top is the release's layout, with the partition's metal-only change inside each copy"

# hardened partition
[[macro]]
name = "ddm_point"
lef = "build/twos/ddm_point/final/ddm_point.lef"
gds = "build/twos/ddm_point/final/6_final.gds"
lib = { slow = "build/twos/ddm_point/final/ddm_point_slow.lib", typical = "build/twos/ddm_point/final/ddm_point_typ.lib", fast = "build/twos/ddm_point/final/ddm_point_fast.lib" }
report = "build/signoff/ddm_point-twos/report.json"
