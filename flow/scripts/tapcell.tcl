# the kit has no tap or end cap cells, so rows are only cut around macros
source $::env(FLOORPLAN_TCL)
set halo [dict get $::floorplan halo_side]
cut_rows -halo_width_x $halo -halo_width_y $halo
