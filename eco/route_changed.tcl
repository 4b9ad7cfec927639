# -----------------------------------------------------------------------------
# route_changed.tcl  route of the changed nets, every other net held
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../tools/eco_route.tcl

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Nets of the patch, and held nets released before the route
set routed [dict create]
foreach file $::env(ECO_ROUTED_NETS) {
  set handle [open $file]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name == ""} {
      continue
    }
    if {[$block findNet $name] == "NULL"} {
      utl::error FLW 971 "net $name of $file is not in the patched DEF"
    }
    dict set routed $name 1
  }
  close $handle
}

# =============================================================================
# Held nets
# =============================================================================

# The router moves routed neighbours to make way, whatever their wire type,
# so every other net becomes special, with its shapes as special wires,
# which the router keeps and routes around. Its own wire is detached and
# put back before the DEF is written. A via keeps its place through the
# offset of its own box.
set held [dict create]
set held_boxes 0
set unwired {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc hold_net {net} {
  global held held_boxes shapes shape
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_boxes
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire]
}

# A net released for the route is routed anew, from its pins.
proc release_net {name keep} {
  global held
  lassign [dict get $held $name] net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$keep} {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
  dict unset held $name
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    hold_net $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    # An open net of the start stays open, so that the route does not hide it
    $net setSpecial
    lappend unwired [$net getName]
  }
}
set held_count [dict size $held]
utl::info FLW 972 "$held_count nets held with $held_boxes shapes, [dict size $routed] nets to route"
if {[llength $unwired] > 0} {
  utl::warn FLW 978 "[llength $unwired] nets of two or more pins without wiring in the start: [lrange $unwired 0 9]"
}

# Reserved Metal5 tracks
# Held as in the flow's global route, by an obstruction of the least wire
# width along each reserved track
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set half [expr {[$metal5 getWidth] / 2}]
set pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
for {set y [expr {round($::env(RESERVED_TRACK_OFFSET) * $dbu)}]} {$y <= [$die yMax]} {incr y $pitch} {
  if {$y >= [$die yMin]} {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
  }
}

# =============================================================================
# Route
# =============================================================================

# No layer adjustment: the held wires already take their share of each
# gcell, so overflow on a full gcell edge is accepted and left to the
# detailed route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
set route_args [list -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1]

proc route_round {} {
  global route_args
  global_route -guide_file $::env(ECO_GUIDE) -allow_congestion
  eco_detailed_route {*}$route_args
}

# Violations of the last route as boxes with their metal levels. A cut
# counts for the metals on both sides.
proc read_violations {} {
  global block tech dbu
  set violations {}
  set handle [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $handle] \n] {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
            -> x1 y1 x2 y2 name]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {[$layer getType] == "CUT"} {
      set levels [list [[$layer getLowerLayer] getRoutingLevel] [[$layer getUpperLayer] getRoutingLevel]]
    } else {
      set levels [list [$layer getRoutingLevel]]
    }
    lappend violations [list {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] $levels $name]
  }
  close $handle
  return $violations
}

# Held nets with a wire on a violation's metal or the next one, within
# reach of its box
proc held_near {violations reach} {
  global held
  set left [tcl::mathfunc::min {*}[lmap violation $violations {lindex $violation 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap violation $violations {lindex $violation 1}]]
  set right [tcl::mathfunc::max {*}[lmap violation $violations {lindex $violation 2}]]
  set top [tcl::mathfunc::max {*}[lmap violation $violations {lindex $violation 3}]]
  set near [dict create]
  dict for {name entry} $held {
    foreach swire [[lindex $entry 0] getSWires] {
      foreach box [$swire getWires] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
        if {$bx2 <= $left - $reach || $bx1 >= $right + $reach || $by2 <= $bottom - $reach || $by1 >= $top + $reach} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$box getTechLayer] getRoutingLevel]]
        }
        set index 0
        foreach violation $violations {
          lassign $violation x1 y1 x2 y2 metals
          if {$bx2 > $x1 - $reach && $bx1 < $x2 + $reach && $by2 > $y1 - $reach && $by1 < $y2 + $reach} {
            foreach level $levels {
              foreach metal $metals {
                if {abs($level - $metal) <= 1} {
                  dict set near $name $index 1
                }
              }
            }
          }
          incr index
        }
      }
    }
  }
  return $near
}

route_round
set violations [read_violations]

# Held nets that shut in a pin
# Where violations are left, the held nets beside them lose their wires and
# are routed again with the changed nets, with a wider reach each round.
# They are not handed to the router with their wires, because it then left
# violations and wire off the tracks.
set released {}
set round 0
foreach reach $::env(ECO_RELEASE_REACH) {
  if {[llength $violations] == 0} {
    break
  }
  incr round
  set near [held_near $violations [expr {round($reach * $dbu)}]]
  if {[dict size $near] == 0} {
    utl::warn FLW 979 "round $round: [llength $violations] violations and no held net within $reach um"
    continue
  }

  # Released nets crowd the next round, so the rounds stop at a limit or
  # once a round leaves no fewer violations than before it.
  if {[llength $released] + [dict size $near] > $::env(ECO_RELEASE_LIMIT)} {
    utl::warn FLW 979 "round $round: [dict size $near] more held nets would pass the limit of\
      $::env(ECO_RELEASE_LIMIT) released nets"
    break
  }
  foreach name [dict keys $near] {
    release_net $name 0
    lappend released $name
  }
  utl::info FLW 970 "round $round: [llength $violations] violations, [dict size $near] held nets within $reach um\
    released: [lrange [dict keys $near] 0 19]"
  set before [llength $violations]
  route_round
  set violations [read_violations]
  if {[llength $violations] >= $before} {
    utl::warn FLW 979 "round $round: [llength $violations] violations left of $before, no further round"
    break
  }
}

# Antenna jumpers
# A violation left after the route gets a jumper to an upper layer on the
# global route, and the route runs again. No diode can be added.
set new_nets [concat [dict keys $routed] $released]
proc antenna_nets {names} {
  lmap name $names {expr {[check_antennas -net $name] > 0 ? $name : [continue]}}
}
set jumpered [antenna_nets $new_nets]
if {[llength $jumpered] > 0} {
  utl::info FLW 976 "antenna jumpers on [llength $jumpered] nets: $jumpered"
  repair_antennas -jumper_only
  eco_detailed_route {*}$route_args
  set violations [read_violations]
}

set unrouted {}
foreach name $new_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend unrouted $name
  }
}
set antennas [check_antennas -report_file $::env(ECO_ANTENNA_REPORT)]

# Violations left, with the held nets beside them
if {[llength $violations] > 0} {
  set near [held_near $violations $dbu]
  set index 0
  foreach violation $violations {
    lassign $violation x1 y1 x2 y2 levels layer
    set names [lmap name [dict keys $near] {expr {[dict exists $near $name $index] ? $name : [continue]}}]
    incr index
    utl::warn FLW 977 "violation at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) on $layer,\
      held nets within 1 um: [lrange $names 0 9]"
  }
}

# Spare diodes next to each antenna violation
# A violation that bridges and jumpers leave needs a spare sg13g2_antennanp
# on the net, which only the connection patch can add.
if {$antennas > 0} {
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "sg13g2_antennanp" && [string match spare_* [$inst getName]]
        && [[$inst findITerm A] getNet] == "NULL"} {
      lappend diodes $inst
    }
  }
  foreach name [antenna_nets $new_nets] {
    set net [$block findNet $name]
    set gates [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set nearest [lsort -real -index 0 [lmap diode $diodes {
      lassign [$diode getLocation] dx dy
      set distance [tcl::mathfunc::min {*}[lmap gate $gates {
        lassign [$gate getLocation] gx gy
        expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}
      }]]
      list $distance [$diode getName]
    }]]
    utl::warn FLW 973 "antenna violation on $name, nearest free spare diodes (um from a gate): [lrange $nearest 0 1]"
  }
}

# =============================================================================
# Routed DEF
# =============================================================================

# The held nets get their own wires back, since the DEF writer refuses
# special wires of odd width. Only the routed and released nets' wiring is
# taken from this DEF.
foreach name [dict keys $held] {
  release_net $name 1
}
foreach name $unwired {
  [$block findNet $name] clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)

set handle [open $::env(ECO_RELEASED_NETS) w]
puts -nonewline $handle [join [lmap name $released {expr {"$name\n"}}] ""]
close $handle

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "held_nets\t[expr {$held_count - [llength $released]}]"
puts $summary "routed_nets\t[dict size $routed]"
puts $summary "released_nets\t[llength $released]"
puts $summary "jumpered_nets\t[llength $jumpered]"
puts $summary "unrouted_nets\t[llength $unrouted]"
puts $summary "unwired_held_nets\t[llength $unwired]"
puts $summary "drc_violations\t[llength $violations]"
puts $summary "antenna_violations\t$antennas"
close $summary
utl::info FLW 974 "route: [llength $violations] violations, $antennas antenna violations,\
  [llength $unrouted] nets unrouted [lrange $unrouted 0 9], [llength $released] held nets released"
