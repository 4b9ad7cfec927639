# -----------------------------------------------------------------------------
# port_timing.tcl  late arrival and required time at every port
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

# Parasitics are read again after the SDC, because the SDC's arrival
# queries fix each net's reduced model before the loads are set.
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  report_parasitic_annotation
}

report_worst_slack -max
sta::find_requireds

# Port figures
# One line a port, clock and edge of the port's own transition: the latest
# arrival and its slack at an output, the earliest required time at an
# input, in ns from the launching clock edge at time 0. An input that
# reaches no endpoint keeps a required time of 0 and is left out.
proc clock_of {path} {
  if {![regexp {[v^](?:max|min) (\S+) [v^] } [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

set out [open $::env(PORT_TIMING) w]
puts $out "# port direction clock edge ns slack"
set written 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error pin $name]
  set direction [sta::pin_direction $pin]
  if {$direction ni {input output} || [sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  foreach rf {rise fall} {
    set worst {}
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      set loaded [$edges has_next]
      $edges finish
      if {$direction == "input" && !$loaded} {
        continue
      }
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        set clock [clock_of $path]
        if {$clock == ""} {
          continue
        }
        set value [expr {$direction == "output" ? [$path arrival] : [$path required]}]
        if {abs($value) > 1e-6} {
          continue
        }
        set later [expr {$direction == "output" ? $value : -$value}]
        set slack [$path slack]
        if {[dict exists $worst $clock]} {
          lassign [dict get $worst $clock] before kept least
          if {$before >= $later} {
            set value $kept
            set later $before
          }
          set slack [expr {min($slack, $least)}]
        }
        dict set worst $clock [list $later $value $slack]
      }
      $paths finish
    }
    dict for {clock figures} $worst {
      lassign $figures later value slack
      set slack [if {abs($slack) > 1e-6} {list -} {format %.4f [expr {$slack * 1e9}]}]
      puts $out [format "%s %s %s %s %.4f %s" $name $direction $clock $rf [expr {$value * 1e9}] $slack]
      incr written
    }
  }
}
close $out
puts "port figures written: $written"
