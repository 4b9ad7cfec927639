# -----------------------------------------------------------------------------
# patch_timing.tcl  slack through the nets of a spare-cell patch
# -----------------------------------------------------------------------------

# The start DEF with placement estimates, timed before and after the
# connection changes at the slow corner, with the constraints written on
# its final tree. Both sides take the same estimate, so the change between
# them is the patch's own.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_DEF)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# =============================================================================
# Connection changes
# =============================================================================

set new_nets {}
set changes {}
set file [open $::env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line == ""} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      lappend new_nets [lindex $fields 1]
    }
    connect {
      lappend changes [lrange $fields 1 3]
    }
  }
}
close $file

proc odb_pin {block name pin} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 990 "patch timing: no instance $name"
  }
  return [$inst findITerm $pin]
}

# Start nets that gain or lose a pin
set start_nets {}
foreach change $changes {
  lassign $change name pin net
  set old [[odb_pin $block $name $pin] getNet]
  if {$old != "NULL"} {
    lappend start_nets [$old getName]
  }
  if {$net ni $new_nets} {
    lappend start_nets $net
  }
}
set start_nets [lsort -unique $start_nets]

# =============================================================================
# Slack
# =============================================================================

proc worst {net delay} {
  set found [get_nets -quiet $net]
  if {$found == ""} {
    return "-"
  }
  set paths [find_timing_paths -through $found -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# The fanout count crashes this timer, and the patch script counts the
# loads of every touched net itself.
proc violators {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

estimate_parasitics -placement
set before [dict create]
foreach net $start_nets {
  dict set before $net [list [worst $net max] [worst $net min]]
}
set violators_before [violators]

foreach net $new_nets {
  odb::dbNet_create $block $net
}
foreach change $changes {
  lassign $change name pin net
  set iterm [odb_pin $block $name $pin]
  set target [$block findNet $net]
  if {$target == "NULL"} {
    utl::error FLW 991 "patch timing: no net $net"
  }
  $iterm disconnect
  $iterm connect $target
}
estimate_parasitics -placement

set out [open $::env(ECO_REPORT) w]
puts $out [format "%-48s %9s %9s %9s %9s" net setup setup hold hold]
puts $out [format "%-48s %9s %9s %9s %9s" "" before after before after]
set worst_setup ""
set worst_hold ""
foreach net [concat $start_nets $new_nets] {
  lassign [expr {[dict exists $before $net] ? [dict get $before $net] : {- -}}] setup_before hold_before
  set setup [worst $net max]
  set hold [worst $net min]
  puts $out [format "%-48s %9s %9s %9s %9s" $net $setup_before $setup $hold_before $hold]
  if {$setup != "-" && ($worst_setup == "" || $setup < [lindex $worst_setup 0])} {
    set worst_setup [list $setup $net]
  }
  if {$hold != "-" && ($worst_hold == "" || $hold < [lindex $worst_hold 0])} {
    set worst_hold [list $hold $net]
  }
}
puts $out ""
puts $out "FIGURE setup_slack_ns [lindex $worst_setup 0] ([lindex $worst_setup 1])"
puts $out "FIGURE hold_slack_ns [lindex $worst_hold 0] ([lindex $worst_hold 1])"
puts $out "FIGURE slew_and_load_violations [violators] (before the patch $violators_before)"
close $out
