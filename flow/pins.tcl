# -----------------------------------------------------------------------------
# pins.tcl  block pins by port group and edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# South edge of the north band
set north_band [expr {$::env(MARGIN_Y) + $::env(SRAM_ROWS) * $::env(SRAM_HEIGHT) \
  + 2 * $::env(CHANNEL_HEIGHT) + 2 * $::env(ROW_GAP)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# =============================================================================
# Clocks
# =============================================================================

# Clock pins sit on Metal4 so that each trunk starts on Metal4 or Metal5.
set clock_x [dict create clk_cfg [expr {$middle - 20}] clk_core $middle clk_bus [expr {$middle + 20}]]
dict for {clock x} $clock_x {
  place_pin -pin_name $clock -layer $::env(CLOCK_PIN_LAYER) \
    -location [list $x $die_height] -pin_size {0.4 2.0} -force_to_die_boundary
}

# =============================================================================
# Fixed places
# =============================================================================

# A layout of released pins takes every pin from PIN_PLACES, so that the
# chip's wiring to the block stays where it is, and checks each shape.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) != ""} {
  set table [open $::env(PIN_PLACES)]
  set places {}
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || $line == ""} {
      continue
    }
    lassign [split $line ,] name layer x y width height
    if {[$block findBTerm $name] == "NULL"} {
      utl::error FLW 905 "pin table names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    lappend places [list $name $layer $x $y $width $height]
  }
  close $table

  set moved 0
  foreach place $places {
    lassign $place name layer x y width height
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($cx - $x) > 0.001 || abs($cy - $y) > 0.001 || [[$box getTechLayer] getName] != $layer} {
      utl::warn FLW 906 "$name at ($cx, $cy) on [[$box getTechLayer] getName], table ($x, $y) on $layer"
      incr moved
    }
  }
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -index 0 -exact $places [$bterm getName]] < 0} {
      incr unplaced
    }
  }
  if {$moved > 0 || $unplaced > 0} {
    utl::error FLW 907 "$moved pins off their table places, $unplaced signal pins not in the table"
  }
  utl::info FLW 908 "[llength $places] pins placed from $::env(PIN_PLACES)"
  return
}

# =============================================================================
# Edges
# =============================================================================

# Side groups keep 20 um from the corners, and the north ports share the
# middle 1,200 um with the clocks.
set margin 20
set north_half 600
set_io_pin_constraint -pin_names [ports_matching {ds_*}] \
  -region left:[expr {$::env(MARGIN_Y) + $margin}]-[expr {$north_band - $margin}]
set_io_pin_constraint -pin_names [ports_matching {bus_in_*}] \
  -region left:[expr {$north_band + $margin}]-[expr {$die_height - $margin}]

set_io_pin_constraint -pin_names [ports_matching {so_* re_*}] \
  -region right:[expr {$::env(MARGIN_Y) + $margin}]-[expr {$north_band - $margin}]
set_io_pin_constraint -pin_names [ports_matching {bus_out_*}] \
  -region right:[expr {$north_band + $margin}]-[expr {$die_height - $margin}]

set_io_pin_constraint -pin_names [ports_matching {rst_* s_axi_* mbist_* scan_*}] \
  -region top:[expr {$middle - $north_half}]-[expr {$middle + $north_half}]

place_pins -hor_layers $::env(SIDE_PIN_LAYER) -ver_layers $::env(NORTH_PIN_LAYER) -min_distance 0.84
