# -----------------------------------------------------------------------------
# clock_trunk_nets.tcl  clock trunk nets and their routing layers
# -----------------------------------------------------------------------------

# Nets from a clock port through buffers and inverters whose loads are all
# buffers or inverters, as the trunk rule counts them
# The inverter that a falling-edge register has of its own belongs to that
# register's leaf, so a net that drives only such inverters is a leaf net.
proc leaf_inverter {inst} {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net == "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1
    && ![regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}

proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm != "NULL" && [$bterm getNet] != "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set repeaters [lmap iterm $loads {
      expr {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]
        && ![leaf_inverter [$iterm getInst]] ? $iterm : [continue]}
    }]
    if {[llength $loads] == 0 || [llength $repeaters] != [llength $loads]} {
      continue
    }
    lappend trunks $net
    foreach iterm $repeaters {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $trunks
}

# The clock layers above are not enough: the router gave some trunk nets
# Metal2 and Metal3 once congestion grew. The trunk nets therefore keep to
# the trunk layers by name as well, and route.tcl draws their ways into the
# pins.
#
# The tree builder's rule of double spacing kept a trunk wire from passing
# the Metal4 jog of a rail stack, and the router stepped down to Metal3
# there (0.41 um on one net of run 016's trial). Trunk nets take the
# default spacing, which the Metal4 and Metal5 tracks between the straps
# leave them.
proc hold_clock_trunks {} {
  set ::clock_trunks [clock_trunk_nets]
  foreach net $::clock_trunks {
    $net setNonDefaultRule NULL
  }
  source $::env(LAYOUT_DIR)../tools/trunk_layers.tcl
  utl::info FLW 962 "[llength $::clock_trunks] clock trunk nets held to $::env(CLOCK_TRUNK_LAYERS)"
}
