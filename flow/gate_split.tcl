# -----------------------------------------------------------------------------
# gate_split.tcl  clock gates copied for widely spread registers
# -----------------------------------------------------------------------------

# A gate with few registers spread over much of the band got a sparse tree
# of up to eight levels below it, whose leaves came 0.25 ns after the
# others, and no padding of the early branches could close the leaf spread
# (trials of release 1.3). Such a gate is copied here, ahead of the trunks,
# so that each copy serves a cluster of its registers and sits amid them.
# Every copy has the gate's clock, enable and test enable. A gate whose
# registers lie together but farther than CLOCK_GATE_SPAN from it, pulled
# away by its enable logic, is moved amid them instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  return $sinks
}

proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# k-means on the register locations, started from registers spread evenly
# along the longer side
proc split_sinks {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] > 0} {
        lset centres $k [list \
          [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / double([llength $group]))}] \
          [expr {round([tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]]
      }
    }
  }
  return [lmap group $members {if {[llength $group] == 0} continue; set group}]
}

set split 0
set copies 0
set moved 0
foreach gate [$block getInsts] {
  if {![string match $::env(CTS_GATE_PATTERN) [[$gate getMaster] getName]]} {
    continue
  }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net == "NULL"} {
    continue
  }
  set sinks [gate_sinks $net]
  if {[llength $sinks] < 2 || [llength $sinks] > $::env(CLOCK_GATE_SPLIT_SINKS)} {
    continue
  }
  set span [span_of $sinks]
  if {$span <= $span_limit} {
    set cx [expr {round([tcl::mathop::+ {*}[lmap p $sinks {lindex $p 0}]] / double([llength $sinks]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $sinks {lindex $p 1}]] / double([llength $sinks]))}]
    set box [$gate getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance > $span_limit} {
      $gate setLocation $cx $cy
      utl::info FLW 992 [format "%s: moved %.0f um to its %d registers" [$gate getName] \
        [expr {$distance / double($dbu)}] [llength $sinks]]
      incr moved
    }
    continue
  }

  # The first cluster keeps the gate, each other one gets a copy
  set clusters [split_sinks $sinks [expr {int(ceil($span / double($span_limit)))}]]
  set index 0
  foreach cluster $clusters {
    set cx [expr {round([tcl::mathop::+ {*}[lmap p $cluster {lindex $p 0}]] / double([llength $cluster]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $cluster {lindex $p 1}]] / double([llength $cluster]))}]
    if {$index == 0} {
      $gate setLocation $cx $cy
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach iterm [$gate getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net != "NULL" && ![$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
  utl::info FLW 990 [format "%s: %d registers over %.0f um in %d clusters" [$gate getName] \
    [llength $sinks] [expr {$span / double($dbu)}] [llength $clusters]]
  incr split
}
global_connect
utl::info FLW 991 "$split clock gates split, $copies copies, $moved moved"
