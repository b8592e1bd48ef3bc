include = ["signoff/ddm_top_l64.limits.toml", "signoff/ddm_top.settings.toml"]
design = "build/l64/src/designs/ddm_top_l64.json"

# the partition's views; an early run may take the placed ones (-D point_views=build/ddm_point_l64/abstract)
[vars]
point_views = "build/ddm_point_l64/final"

[files]
synth = "build/ddm_top_l64/synth/ddm_top_l64.v"
def = "build/ddm_top_l64/final/6_final.def"
gds = "build/ddm_top_l64/final/6_final.gds"

# hardened partition
[[macro]]
name = "ddm_point_l64"
lef = "$point_views/ddm_point_l64.lef"
gds = "build/ddm_point_l64/final/6_final.gds"
lib = { slow = "$point_views/ddm_point_l64_slow.lib", typical = "$point_views/ddm_point_l64_typ.lib", fast = "$point_views/ddm_point_l64_fast.lib" }
