# clock trunks on Metal4 and Metal5
#
# Every clock net from the root to the last buffer level is a trunk: a net
# that drives a buffer, an inverter or a clock gate of the tree, or a
# partition's clock pin. The clock range of the routing layers leaves out the
# nets that also reach a register or a clock gate, and those below gates, so
# the trunks are listed by net.

set block [ord::get_db_block]

proc passes_clock { inst } {
  set outputs 0
  set passing 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    incr outputs
    if { [lsearch -exact {X Y GCLK} [[$iterm getMTerm] getName]] >= 0 } {
      incr passing
    }
  }
  return [expr {$outputs > 0 && $passing == $outputs}]
}

set todo {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_name [get_nets -of_objects $source]]]
    if { $net != "NULL" } {
      lappend todo $net
    }
  }
}

set seen [dict create]
set ::clock_trunks {}
while { [llength $todo] > 0 } {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" && ![string match RM_IHPSG13_* [$master getName]] } {
      set trunk 1
    } elseif { [$master getType] == "CORE" && [passes_clock $inst] } {
      set trunk 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend todo [$output getNet]
        }
      }
    }
  }
  if { $trunk } {
    lappend ::clock_trunks [$net getName]
  }
}

source $::env(TRUNK_ROUTING_TCL)
puts "clock trunks: [llength $::clock_trunks] of [dict size $seen] clock nets kept to Metal4 and Metal5"
