# planned reset trees, before the resize stage
#
# The repair buffers a reset net for fanout alone, which left chains of about
# twenty sg13g2_buf_1 between a synchronizer and its far flops. Each root in
# RESET_TREE_ROOTS, an input port or a reset synchronizer, is given a tree
# instead: its loads are cut into clusters of at most eight, a buffer is
# placed at the centre of each cluster, and the buffers are clustered again,
# level by level, up to one root buffer. At the top the partitions' reset
# pins get a branch of their own from the root buffer. The trees are held, so
# that no later repair rebuilds them. The levels, cells and lengths are
# derived in the floorplan chapter (Reset distribution).

source $::env(FLOW_SCRIPTS)/padding.tcl

# the stage sources its hooks inside a procedure, so shared settings are global
set ::block [ord::get_db_block]
set ::fanout 8
set ::max_wire [expr {round(600 * [$::block getDbUnitsPerMicron])}]
# cells from the leaves up, the last for every level above and for repeaters
# on the way to the root buffer
set ::level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set ::reset_rows {}
foreach row [$::block getRows] {
  set box [$row getBBox]
  lappend ::reset_rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}

# nearest place on a row, since a centre may fall on a macro or a partition
proc row_place { x y width } {
  set best ""
  foreach row $::reset_rows {
    lassign $row x1 y1 x2 site
    set px [expr {min(max($x, $x1), $x2 - $width)}]
    set px [expr {$x1 + ($px - $x1) / $site * $site}]
    set distance [expr {abs($px - $x) + abs($y1 - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $y1]
    }
  }
  return [lrange $best 1 2]
}

proc is_buffer { inst } {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "" && $cell ne "NULL" && [$cell is_buffer] && ![$inst isDoNotTouch]}]
}

# loads of a net, through the buffers that earlier repairs put on it, which
# are taken out
proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst getFirstOutput] getNet]
      lappend loads {*}[loads_through_buffers $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr ::removed
    } else {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}

proc add_buffer { tag cell x y } {
  set name "${tag}_tree_[incr ::planted($tag)]"
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [row_place $x $y [$master getWidth]] place_x place_y
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_net"]
  [$inst findITerm X] connect $net
  lappend ::held($tag) $inst
  return $inst
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a load farther than max_wire from its driver is reached through repeaters
# of the driver's cell, spaced evenly along the way
proc attach { driver load } {
  set net [[$driver findITerm X] getNet]
  set cell [[$driver getMaster] getName]
  lassign [centre $driver] x1 y1
  lassign $load x2 y2 iterm
  set hops [expr {max(1, int(ceil(double(abs($x2 - $x1) + abs($y2 - $y1)) / $::max_wire)))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set x [expr {$x1 + ($x2 - $x1) * $hop / $hops}]
    set y [expr {$y1 + ($y2 - $y1) * $hop / $hops}]
    set repeater [add_buffer $::tag $cell $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
  }
  $iterm connect $net
}

# clusters of at most fanout points, cut across the longer side of the box
# with each part keeping its share of clusters
proc clusters { points count } {
  if { $count == 1 } {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  set total [llength $points]
  set cut [expr {round(double($total) * $half / $count)}]
  set cut [expr {min($::fanout * $half, max($total - $::fanout * ($count - $half), $cut))}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [clusters [lrange $sorted $cut end] [expr {$count - $half}]]]
}

proc mean { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc level_cell { depth } {
  return [lindex $::level_cells [expr {min($depth, [llength $::level_cells]) - 1}]]
}

# one level of buffers over the points; returns the buffers as points
proc level { points cell } {
  set count [expr {([llength $points] + $::fanout - 1) / $::fanout}]
  set buffers {}
  foreach cluster [clusters $points $count] {
    set buffer [add_buffer $::tag $cell {*}[mean $cluster]]
    foreach point $cluster {
      attach $buffer $point
    }
    lappend buffers [list {*}[centre $buffer] [$buffer findITerm A]]
  }
  return $buffers
}

proc as_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [centre [$iterm getInst]] x y
  }
  return [list $x $y $iterm]
}

foreach root $::env(RESET_TREE_ROOTS) {
  set ::removed 0
  set ::tag [regsub {^u_} $root {}]
  set ::planted($::tag) 0
  set ::held($::tag) {}
  set port [$::block findBTerm $root]
  set synchronizer {}

  # the root net, an input port's or the synchronizer's output mux's
  if { $port ne "NULL" } {
    set net [$port getNet]
    set box [$port getBBox]
    set root_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set stages {}
    foreach inst [$::block getInsts] {
      if { ![string match "$root.*" [$inst getName]] } {
        continue
      }
      lappend synchronizer $inst
      if { [$inst findITerm CLK] ne "NULL" } {
        lappend stages $inst
      }
    }
    set muxes {}
    foreach stage $stages {
      foreach iterm [loads_through_buffers [[$stage findITerm Q] getNet]] {
        $iterm connect [[$stage findITerm Q] getNet]
        set inst [$iterm getInst]
        if { [$inst findITerm CLK] eq "NULL" && [$inst findITerm S] ne "NULL" } {
          lappend muxes $inst
        }
      }
    }
    if { [llength $stages] < 2 || [llength $muxes] != 1 } {
      utl::error FLW 941 "reset tree: $root has [llength $stages] stages and [llength $muxes] output muxes"
    }
    set mux [lindex $muxes 0]
    lappend synchronizer $mux
    set net [[$mux findITerm X] getNet]
    set root_place ""
  }
  if { $net eq "NULL" } {
    utl::error FLW 942 "reset tree: $root drives no net"
  }

  set sinks {}
  set partition_pins {}
  foreach iterm [loads_through_buffers $net] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend partition_pins [as_point $iterm]
    } else {
      lappend sinks [as_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      utl::error FLW 943 "reset tree: $root drives the port [$bterm getName]"
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 944 "reset tree: $root has no loads"
  }

  # the partition pins' branch, one buffer for every eight pins
  set branch {}
  if { [llength $partition_pins] } {
    set branch [level $partition_pins [lindex $::level_cells end]]
    while { [llength $branch] > 1 } {
      set branch [level $branch [lindex $::level_cells end]]
    }
  }

  set points $sinks
  set depth 0
  while { [llength $points] + [llength $branch] > $::fanout || $depth == 0 } {
    set points [level $points [level_cell [incr depth]]]
  }
  set points [concat $points $branch]
  if { $root_place eq "" } {
    set root_place [mean $points]
  }
  set root_buffer [add_buffer $::tag [lindex $::level_cells end] {*}$root_place]
  foreach point $points {
    attach $root_buffer $point
  }
  [$root_buffer findITerm A] connect $net

  # held from here on, since no iterm can join or leave a held net
  $net setDoNotTouch 1
  foreach inst $::held($::tag) {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }

  # the synchronizer beside its root buffer
  lassign [$root_buffer getLocation] x y
  foreach inst $synchronizer {
    $inst setLocation $x $y
  }

  set levels [expr {$depth + 1}]
  puts "reset tree: $root, [llength $sinks] loads and [llength $partition_pins] partition pins,\
    $levels levels of [llength $::held($::tag)] buffers, $::removed earlier buffers taken out"
}
