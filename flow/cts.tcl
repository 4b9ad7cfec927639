# -----------------------------------------------------------------------------
# cts.tcl  SRAM clocks, port budgets and repair after CTS
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins
# =============================================================================

# Output pin of a buffer or inverter, empty for any other cell
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_} $master]} {
    return X
  }
  if {[regexp {^sg13g2_inv_} $master]} {
    return Y
  }
  return ""
}

# Nets of each clock tree that are reached from the port through buffers
# and inverters alone, so never gated, with their polarity and terminal
# counts. The tree builder may use inverter pairs as well as buffers.
set tree_nets {}
foreach root [lsort -unique [lmap pin $::sram_clock_pins {lindex $pin 2}]] {
  set front [list [$block findNet $root] 0]
  set level 0
  while {[llength $front] > 0} {
    set next {}
    foreach {net inverted} $front {
      dict set tree_nets [$net getName] [list $root $level $inverted [llength [$net getITerms]]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {![$iterm isInputSignal] || $output == ""} {
          continue
        }
        set flip [expr {$output == "Y" ? !$inverted : $inverted}]
        lappend next [[$inst findITerm $output] getNet] $flip
      }
    }
    set front $next
    incr level
  }
}

# Each pin joins the tree net of its clock that passes nearest to it and
# stays within the fanout limit, mostly the net that clocks the gate of the
# macro's own capture registers. The macro is never clocked through a gate,
# and it sees the clock up to a gate and a few buffers ahead of its capture
# registers, which the read path takes as margin.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set dbu [$block getDbUnitsPerMicron]

# The designed trunk and its taps stay free of sinks, so that the macros
# hang on the tree builder's leaves.
set trunk_names [lmap net [concat $::trunk_nets $::tap_nets] {$net getName}]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name mterm_name root
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name entry} $tree_nets {
    lassign $entry net_root level inverted terms
    set net [$block findNet $name]
    if {$net_root != $root || $inverted || $terms > $fanout_limit || [$net getFirstOutput] == "NULL" ||
        $name in $trunk_names} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 951 "no net of the $root tree has room for $inst_name/$mterm_name"
  }
  $iterm connect [$block findNet $best]
  lassign [dict get $tree_nets $best] net_root level inverted terms
  dict set tree_nets $best [list $net_root $level $inverted [expr {$terms + 1}]]
  utl::info FLW 952 [format "%s/%s on %s, level %d, %.1f um away" $inst_name $mterm_name $best $level \
    [expr {$best_distance / double($dbu)}]]
}

# =============================================================================
# Fanout below the taps
# =============================================================================

# Below a designed tap the tree builder keeps each leaf cluster within the
# fanout limit, but a tap with many clusters drives them all itself (11 on
# one tap of run 012). Such a net gets one more level: its loads are split
# from west to east into the fewest groups within the limit, each behind a
# tap buffer at its centre, so that every leaf below the tap still sees the
# same number of stages.
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [repeater_output [$driver getInst]] == ""} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [$iterm getMTerm]]
    }
  }
  if {[llength $loads] > $fanout_limit} {
    lappend split_nets [list $net [lsort -integer -index 0 $loads]]
  }
}
foreach entry $split_nets {
  lassign $entry net loads
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y inst mterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [string map {[ \\[ ] \\]} "[$inst getName]/[$mterm getName]"]
    }
    set count [llength $group]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(CTS_TAP_BUFFER) \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
      -buffer_name [$net getName]_split -net_name [$net getName]_split
  }
  utl::info FLW 956 "[$net getName]: [llength $loads] loads split into $groups groups"
}

# =============================================================================
# Skew
# =============================================================================

set_propagated_clock [all_clocks]
source $::env(LAYOUT_DIR)clock_balance.tcl

# =============================================================================
# Port budgets
# =============================================================================

# The SDC measures port budgets from the mean register clock arrival once
# the tree is built, so it is read again now.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# clk_cfg insertion delay
# =============================================================================

# The clk_cfg tree is far shorter than the clk_core tree, so the settings
# paths into clk_core would miss hold by about its difference. Buffers at the
# clk_cfg port bring its registers to the mean clk_core arrival, to within
# half a buffer delay.
set corner [lindex $::env(CORNERS) 0]
set gap [expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}]
set step 0
set added 0
while {$gap > $step / 2 && $added < $::env(CFG_DELAY_MAX_CELLS)} {
  insert_buffer -net clk_cfg -buffer_cell $::env(CFG_DELAY_CELL) \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}]
  set step [expr {$previous - $gap}]
  incr added
}
utl::info FLW 955 [format "%d delay buffers on clk_cfg, %.3f ns behind clk_core" $added $gap]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_timing_helper

# Padding is a setting of the session, so it is set again before every
# legalization.
source $::env(LAYOUT_DIR)padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
