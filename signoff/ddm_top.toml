include = ["signoff/ddm_top.limits.toml", "signoff/ddm_top.settings.toml"]
design = "design.json"

# the partition's views; an early run may take the placed ones (-D point_views=build/ddm_point/abstract)
[vars]
point_views = "build/ddm_point/final"

[files]
synth = "build/ddm_top/synth/ddm_top.v"
def = "build/ddm_top/final/6_final.def"
gds = "build/ddm_top/final/6_final.gds"

# hardened partition
[[macro]]
name = "ddm_point"
lef = "$point_views/ddm_point.lef"
gds = "build/ddm_point/final/6_final.gds"
lib = { slow = "$point_views/ddm_point_slow.lib", typical = "$point_views/ddm_point_typ.lib", fast = "$point_views/ddm_point_fast.lib" }
