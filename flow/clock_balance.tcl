# -----------------------------------------------------------------------------
# clock_balance.tcl  delay padding of early clock branches
# -----------------------------------------------------------------------------

# The trunk taps lie at different distances from the root, and a branch
# behind a clock gate has one or two stages more than a free one, so the
# leaves of clk_core arrived over 0.77 ns (run 014). Each branch whose
# leaves all come early gets buffers ahead of it, from the taps down to the
# leaf drivers, until every leaf lies within CLOCK_BALANCE_WINDOW of the
# latest one. The latest branches are left as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_corner [lindex $::env(CORNERS) 0]

proc balance_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    return [list A X 0]
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return [list A Y 1]
  }
  if {[string match $::env(CTS_GATE_PATTERN) $master]} {
    return [list CLK GCLK 0]
  }
  return {}
}

# Leaf latency below an instance of the tree, as {min max}, with the
# children of each node kept for the padding pass. A falling-edge register
# sees the rising edge that the port's falling edge makes, so half a period
# is taken off where the path inverts.
proc balance_collect {inst inverted} {
  set kind [balance_repeater $inst]
  lassign $kind input_pin output_pin flips
  set output [$inst findITerm $output_pin]
  set net [$output getNet]
  set low ""
  set high ""
  set children {}
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_kind [balance_repeater $load]
      if {$load_kind != {} && [[$iterm getMTerm] getName] == [lindex $load_kind 0]} {
        set range [balance_collect $load [expr {$inverted ^ $flips}]]
        if {$range == {}} {
          continue
        }
        lappend children $load
      } else {
        set pin [get_pins [string map {[ \\[ ] \\]} "[$load getName]/[[$iterm getMTerm] getName]"]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival == "" || $arrival == "INF" || $arrival == "-INF"} {
          continue
        }
        if {$inverted ^ $flips} {
          set arrival [expr {$arrival - $::balance_half_period}]
        }
        set range [list $arrival $arrival]
      }
      lassign $range child_low child_high
      set low [expr {$low == "" ? $child_low : min($low, $child_low)}]
      set high [expr {$high == "" ? $child_high : max($high, $child_high)}]
    }
  }
  if {$low == ""} {
    return {}
  }
  dict set ::balance_nodes [$inst getName] [list $low $high $children]
  return [list $low $high]
}

# A tap net that drives one padding buffer was padded in an earlier pass,
# and that buffer already drives the tap's loads.
proc balance_padded {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $loads] == 1 && [string match clock_pad_* [[lindex $loads 0] getName]]}]
}

# Buffers ahead of a node: a tap is padded at its output, since its input
# hangs on the fixed trunk, and any other node at its clock input.
proc balance_pad {inst count site} {
  set name [$inst getName]
  set x [expr {[[$inst getBBox] xMin] / double($::balance_dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($::balance_dbu)}]
  set tap [string match *_tap_*_buffer $name]
  for {set k 0} {$k < $count} {incr k} {
    incr ::balance_index
    if {$site == "output"} {
      set net [[$inst findITerm [lindex [balance_repeater $inst] 1]] getNet]
      set cell [expr {$k == 0 && ![balance_padded $net] ? $::env(CTS_TAP_BUFFER) : $::env(CLOCK_BALANCE_CELL)}]
      if {$tap} {
        unset_dont_touch [get_cells $name]
      }
      insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
        -buffer_name clock_pad_$::balance_index -net_name clock_pad_net_$::balance_index
      if {$tap} {
        set_dont_touch [get_cells $name]
      }
    } else {
      set input [lindex [balance_repeater $inst] 0]
      set pin [get_pins [string map {[ \\[ ] \\]} "$name/$input"]]
      insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_BALANCE_CELL) -location [list $x $y] \
        -buffer_name clock_pad_$::balance_index -net_name clock_pad_net_$::balance_index
    }
  }
}

# A net that holds fixed wire, such as a trunk pin stack, can take no
# buffer on the routed database. A node whose input net holds such wire is
# padded at its output there, and a node with both nets fixed passes its
# padding on to its children.
proc balance_net_fixed {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] &&
        [$decoder getWireType] == "FIXED"} {
      return 1
    }
  }
  return 0
}

proc balance_site {name} {
  set tap [string match *_tap_*_buffer $name]
  if {$::balance_parasitics != "extracted"} {
    return [expr {$tap ? "output" : "input"}]
  }
  set inst [[ord::get_db_block] findInst $name]
  lassign [balance_repeater $inst] input_pin output_pin
  if {!$tap && ![balance_net_fixed [[$inst findITerm $input_pin] getNet]]} {
    return input
  }
  if {![balance_net_fixed [[$inst findITerm $output_pin] getNet]]} {
    return output
  }
  return ""
}

proc balance_walk {name shift low_target high_target} {
  lassign [dict get $::balance_nodes $name] low high children
  # A buffer adds from about CLOCK_BALANCE_STEP down to half of it, by its
  # load. The count takes the mean for the early side and the most for the
  # late side, so that no branch passes the latest.
  set need [expr {$low_target - ($low + $shift)}]
  set room [expr {$high_target - ($high + $shift)}]
  set step $::env(CLOCK_BALANCE_STEP)
  set count [expr {min(int(floor($room / $step)), int(floor($need / (0.75 * $step) + 0.5)))}]
  if {$count > 0 && [set site [balance_site $name]] != ""} {
    lappend ::balance_plan [list $name $count $site]
    set shift [expr {$shift + $count * 0.75 * $step}]
  }
  foreach child $children {
    balance_walk [$child getName] $shift $low_target $high_target
  }
}

# On the routed database the wires come from the extraction, which an
# estimate would replace. Nets that a pad splits then lose their wires, so
# one pass is made there.
proc balance_estimate {} {
  if {$::balance_parasitics != "extracted"} {
    estimate_parasitics $::balance_parasitics
  }
}

set ::balance_dbu $dbu
if {![info exists ::balance_parasitics]} {
  set ::balance_parasitics -placement
}
if {![info exists ::balance_index]} {
  set ::balance_index 0
}
set passes [expr {$::balance_parasitics == "extracted" ? {1 5} : {1 2 3 4 5}}]
balance_estimate
foreach pass $passes {
  foreach clock $::env(CLOCK_BALANCE_CLOCKS) {
    set ::balance_half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set ::balance_nodes [dict create]
    set taps {}
    foreach inst [$block getInsts] {
      if {[string match ${clock}_tap_*_buffer [$inst getName]]} {
        if {[balance_collect $inst 0] != {}} {
          lappend taps $inst
        }
      }
    }
    if {[llength $taps] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap tap $taps {lindex [dict get $::balance_nodes [$tap getName]] 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $::balance_nodes [$tap getName]] 0}]]
    if {$pass == 5} {
      utl::info FLW 958 [format "%s after padding: leaves %.3f to %.3f ns at %s" $clock $earliest $latest \
        $balance_corner]
      continue
    }
    set ::balance_plan {}
    foreach tap $taps {
      balance_walk [$tap getName] 0.0 [expr {$latest - $::env(CLOCK_BALANCE_WINDOW)}] $latest
    }
    set added 0
    foreach step $::balance_plan {
      lassign $step name count site
      balance_pad [$block findInst $name] $count $site
      incr added $count
    }
    utl::info FLW 957 [format "%s pass %d: leaves %.3f to %.3f ns at %s, %d buffers ahead of %d branches" \
      $clock $pass $earliest $latest $balance_corner $added [llength $::balance_plan]]
    balance_estimate
  }
}
