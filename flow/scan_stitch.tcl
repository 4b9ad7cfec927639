# -----------------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by placed location
# -----------------------------------------------------------------------------

# The flow has one hook after global placement, so the placement holds are
# released here before the chains are stitched.
source $::env(LAYOUT_DIR)/placement_holds.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# =============================================================================
# Clock of each flip-flop
# =============================================================================

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port. Returns the port, the edge, and the nearest net that has
# the port's polarity, which clocks a lockup latch after that flip-flop.
proc scan_clock {net} {
  set nets [list $net]
  set inverted 0
  set port ""
  for {set step 0} {$step < 32 && $port == ""} {incr step} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port != ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf_|clkbuf_)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    lappend nets [list $net $inverted]
  }
  if {$port == ""} {
    utl::error FLW 950 "clock of [[lindex $nets 0] getName] reaches no port"
  }
  set latch_net [lindex $nets 0]
  if {$inverted} {
    foreach entry [lrange $nets 1 end] {
      if {[lindex $entry 1]} {
        set latch_net [lindex $entry 0]
        break
      }
    }
  }
  return [list "$port [expr {$inverted ? {fall} : {rise}}]" $latch_net]
}

# Spare groups join the chains like every other scan flip-flop
source $::env(LAYOUT_DIR)/spares.tcl

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_total [llength $flops]

set domain_of {}
set latch_clock {}
foreach inst $flops {
  lassign [scan_clock [[$inst findITerm CLK] getNet]] domain latch_net
  dict set domain_of $inst $domain
  dict set latch_clock $inst $latch_net
}

# =============================================================================
# Units
# =============================================================================

# A reset synchronizer's first stage is followed at once by its second
# stage, so its output feeds that flip-flop alone and no chain ends on it.
set follower {}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "D" && [dict exists $domain_of $load]} {
      dict set follower $inst $load
    }
  }
}
set followers [dict values $follower]

# Each unit is {x y flip-flops}, at the global placement
set groups {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set box [$inst getBBox]
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  set unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
  dict lappend groups [dict get $domain_of $inst] $unit
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 2]]
  }
  return $size
}

# =============================================================================
# Chains and zones
# =============================================================================

# The largest domain is spread over vertical zones, one a chain, cut by
# flip-flop count. Every other domain and edge joins the chain of the zone
# that holds its centre whole, so each adds one change of domain only.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 951 "no scan_in ports"
}

set main_domain ""
dict for {domain units} $groups {
  if {$main_domain == "" || [llength $units] > [llength [dict get $groups $main_domain]]} {
    set main_domain $domain
  }
}

set targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend targets [expr {$flop_total / $chain_count + ($chain < $flop_total % $chain_count)}]
}

set all_units {}
dict for {domain units} $groups {
  lappend all_units {*}$units
}
set zone_edges {}
set count 0
set chain 0
foreach unit [lsort -integer -index 0 $all_units] {
  incr count [llength [lindex $unit 2]]
  if {$chain < $chain_count - 1 && $count >= [lindex $targets $chain]} {
    lappend zone_edges [lindex $unit 0]
    set count 0
    incr chain
  }
}

set side_groups {}
set main_share $targets
dict for {domain units} $groups {
  if {$domain == $main_domain} {
    continue
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / [llength $units]}]
  set chain 0
  while {$chain < [llength $zone_edges] && $centre > [lindex $zone_edges $chain]} {
    incr chain
  }
  dict lappend side_groups $chain $domain
  lset main_share $chain [expr {[lindex $main_share $chain] - [unit_size $units]}]
  if {[lindex $main_share $chain] < 0} {
    utl::error FLW 952 "$domain does not fit into chain $chain"
  }
}

set zones {}
set chain 0
set zone {}
foreach unit [lsort -integer -index 0 [dict get $groups $main_domain]] {
  lappend zone $unit
  if {$chain < $chain_count - 1 && [unit_size $zone] >= [lindex $main_share $chain]} {
    lset main_share [expr {$chain + 1}] \
      [expr {[lindex $main_share [expr {$chain + 1}]] + [lindex $main_share $chain] - [unit_size $zone]}]
    lappend zones $zone
    set zone {}
    incr chain
  }
}
lappend zones $zone

# =============================================================================
# Order within a zone
# =============================================================================

# Serpentine over strips along the long side of the group's box, an even
# number of them, so the path ends on the side where it began. Of the four
# ways through, the one that starts nearest the previous point is taken.
proc snake {units from_x from_y} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set across_x [expr {$right - $left >= $top - $bottom}]
  set span [expr {$across_x ? $top - $bottom : $right - $left}]
  set length [expr {$across_x ? $right - $left : $top - $bottom}]
  set strips [expr {max(2, 2 * round(sqrt(double([llength $units]) * $span / max(1, $length)) / 2))}]
  set pitch [expr {max(1.0, double($span + 1) / $strips)}]

  set best ""
  foreach reverse_strips {0 1} {
    foreach reverse_first {0 1} {
      set keyed {}
      foreach unit $units {
        lassign $unit x y
        set across [expr {$across_x ? $y - $bottom : $x - $left}]
        set along [expr {$across_x ? $x : $y}]
        set strip [expr {int($across / $pitch)}]
        if {$reverse_strips} {
          set strip [expr {$strips - 1 - $strip}]
        }
        if {($strip % 2) != $reverse_first} {
          set along [expr {-$along}]
        }
        lappend keyed [list $strip $along $unit]
      }
      set order [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
      lassign [lindex $order 0] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$best == "" || $distance < [lindex $best 0]} {
        set best [list $distance $order]
      }
    }
  }
  return [lindex $best 1]
}

# =============================================================================
# Stitching
# =============================================================================

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_2]

# New cells go beside a flip-flop and are legalized by detailed placement.
proc place_beside {inst reference} {
  set box [$reference getBBox]
  $inst setOrient [$reference getOrient]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set chain_report {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [$scan_in getBBox]
  set at_x [$pin_box xMin]
  set at_y [$pin_box yMin]

  # Falling-edge groups lead, then other rising-edge groups, then the zone.
  # The zone's clk_core flops end the chain, because scan_out is timed on
  # clk_core and a flop of another clock there is a crossing.
  set segments {}
  set side [expr {[dict exists $side_groups $chain] ? [dict get $side_groups $chain] : {}}]
  foreach domain $side {
    if {[lindex $domain 1] == "fall"} {
      lappend segments [dict get $groups $domain]
    }
  }
  foreach domain $side {
    if {[lindex $domain 1] == "rise"} {
      lappend segments [dict get $groups $domain]
    }
  }
  lappend segments [lindex $zones $chain]

  set order {}
  foreach segment $segments {
    if {$segment == {}} {
      continue
    }
    set path [snake $segment $at_x $at_y]
    lassign [lindex $path end] at_x at_y
    foreach unit $path {
      lappend order {*}[lindex $unit 2]
    }
  }

  # Data pin of each stage, with a lockup latch at every change of clock.
  # From the falling to the rising edge of one clock the next stage takes the
  # bit half a period after it leaves, so no latch is needed there. A latch
  # open on the low phase would take the bit as it opens, and its time
  # borrowing read as a setup slack of exactly zero (run 014).
  set data_net [$scan_in getNet]
  set previous ""
  set changes {}
  foreach inst $order {
    set lockup 0
    if {$previous != "" && [dict get $domain_of $previous] != [dict get $domain_of $inst]} {
      lassign [dict get $domain_of $previous] from_clock from_edge
      lassign [dict get $domain_of $inst] to_clock to_edge
      set lockup [expr {$from_clock != $to_clock || $from_edge != "fall" || $to_edge != "rise"}]
      if {!$lockup} {
        lappend changes "[dict get $domain_of $previous] to [dict get $domain_of $inst] without latch"
      }
    }
    if {$lockup} {
      set name "scan_lockup_${chain}_[llength $changes]"
      set latch [odb::dbInst_create $block $latch_master $name]
      place_beside $latch $previous
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      place_beside $tie $latch
      set tie_net [new_net $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [dict get $latch_clock $previous]
      set data_net [new_net $block "${name}_q"]
      [$latch findITerm Q] connect $data_net
      lappend changes "[dict get $domain_of $previous] to [dict get $domain_of $inst]"
      incr lockups
    }
    [$inst findITerm SCD] connect $data_net
    set data_net [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # The tie on scan_out gives way to a buffer from the last flip-flop
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_beside $buffer $previous
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $out_net

  utl::info FLW 953 "chain $chain: [llength $order] flip-flops, [llength $changes] changes[expr {$changes == {} ? {} : {: }}][join $changes {, }]"
  lappend chain_report [list $chain [llength $order] $changes $order]
}

# Every switching port gets its buffer once the chains are in place.
source $::env(LAYOUT_DIR)port_buffers.tcl
source $::env(LAYOUT_DIR)reset_branch.tcl

# The lockup latches, their ties, the scan_out buffers and the port buffers
# came after the grid's global connection, so their supply pins are joined
# here.
global_connect

# =============================================================================
# Report
# =============================================================================

# The shift simulation reads the chain lengths and orders from this file.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chain_report {
  lassign $entry chain length changes order
  puts $report "chain $chain length $length changes [llength $changes]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::info FLW 954 "$flop_total flip-flops on $chain_count chains, $lockups lockup latches"
