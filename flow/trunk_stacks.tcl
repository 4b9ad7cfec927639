# -----------------------------------------------------------------------------
# trunk_stacks.tcl  fixed via stacks into the pins of clock trunk nets
# -----------------------------------------------------------------------------

# The router leaves a net's layer range on the way into a pin, which put
# short Metal2 and Metal3 jogs on the trunks. Each trunk pin therefore gets
# a straight stack from its Metal1 shape to a Metal4 pad, drawn here as
# fixed wire of the net, which the detailed router joins on Metal4 and
# Metal5. Routed wire is not enough: the router moved Via3 of such a stack
# to its own Metal4 wire and bridged the gap on Metal3. The pads are the
# long via variants, which meet the minimum area alone.
set block [ord::get_db_block]
set tech [$block getTech]
set stack_vias {XY {Via1_XY_s Via2_YX_s Via3_XY_s} YY {Via1_YY_s Via2_YX_s Via3_XY_s}}
set ::stack_bin 20000

# Metal2 to Metal4 pads of a stack at x y
proc stack_shapes {x y} {
  return [list \
    [list Metal2 [expr {$x - 100}] [expr {$y - 360}] [expr {$x + 100}] [expr {$y + 360}]] \
    [list Metal3 [expr {$x - 360}] [expr {$y - 100}] [expr {$x + 360}] [expr {$y + 100}]] \
    [list Metal4 [expr {$x - 100}] [expr {$y - 360}] [expr {$x + 100}] [expr {$y + 360}]]]
}

proc add_stack_shape {binsVar shape} {
  upvar $binsVar bins
  lassign $shape layer x1 y1 x2 y2
  for {set bx [expr {$x1 / $::stack_bin}]} {$bx <= $x2 / $::stack_bin} {incr bx} {
    for {set by [expr {$y1 / $::stack_bin}]} {$by <= $y2 / $::stack_bin} {incr by} {
      dict lappend bins $bx,$by $shape
    }
  }
}

proc stack_is_clear {bins x y space} {
  foreach shape [stack_shapes $x $y] {
    lassign $shape layer x1 y1 x2 y2
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $::stack_bin + $dx}],[expr {$y / $::stack_bin + $dy}]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign $other other_layer ox1 oy1 ox2 oy2
          if {$other_layer == $layer && $x1 - $space < $ox2 && $ox1 < $x2 + $space &&
              $y1 - $space < $oy2 && $oy1 < $y2 + $space} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Candidate places in a range: the tracks and the centre, or a fine grid
# when those are all taken
proc range_choices {low high pitch fine} {
  if {$fine} {
    set step [expr {max(20, (($high - $low) / 12) / 5 * 5)}]
    set choices {}
    for {set value [expr {($low + 4) / 5 * 5}]} {$value <= $high} {incr value $step} {
      lappend choices [list $value 2]
    }
    return $choices
  }
  set choices [list [list [expr {($low + $high) / 10 * 5}] 1]]
  for {set value [expr {($low + $pitch - 1) / $pitch * $pitch}]} {$value <= $high} {incr value $pitch} {
    lappend choices [list $value 0]
  }
  return $choices
}

# Stack place in a pin: the Via1 pad inside one Metal1 rectangle, on the
# Metal2 and Metal3 tracks where it can, clear of other stacks and supplies.
# The last try keeps only the least spacing of 0.21 um to them.
proc stack_place {iterm bins} {
  set xform [[$iterm getInst] getTransform]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "Metal1"} {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $xform apply $rect
        lappend rects $rect
      }
    }
  }
  foreach {fine space} {0 240 1 240 1 210} {
    set best {}
    foreach rect $rects {
      foreach {kind half_x half_y} {XY 145 105 YY 105 145} {
        set x1 [expr {[$rect xMin] + $half_x}]
        set x2 [expr {[$rect xMax] - $half_x}]
        set y1 [expr {[$rect yMin] + $half_y}]
        set y2 [expr {[$rect yMax] - $half_y}]
        if {$x1 > $x2 || $y1 > $y2} {
          continue
        }
        foreach x_choice [range_choices $x1 $x2 480 $fine] {
          foreach y_choice [range_choices $y1 $y2 420 $fine] {
            lassign $x_choice x x_cost
            lassign $y_choice y y_cost
            set cost [expr {$x_cost + $y_cost}]
            if {($best == "" || $cost < [lindex $best 0]) && [stack_is_clear $bins $x $y $space]} {
              set best [list $cost $x $y $kind]
            }
          }
        }
      }
    }
    if {$best != ""} {
      return $best
    }
  }
  return {}
}

# Supply shapes on Metal2 to Metal4, the rail stacks among them
set stack_bins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in {Metal2 Metal3 Metal4}} {
          add_stack_shape stack_bins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

set metal1 [$tech findLayer Metal1]
set drawn 0
set missed {}
foreach net $::stack_nets {
  set stacks {}
  foreach iterm [$net getITerms] {
    set place [stack_place $iterm $stack_bins]
    if {$place == ""} {
      lappend missed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      continue
    }
    lassign $place cost x y kind
    foreach shape [stack_shapes $x $y] {
      add_stack_shape stack_bins $shape
    }
    lappend stacks [list $iterm $x $y $kind]
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach stack $stacks {
    lassign $stack iterm x y kind
    $encoder newPath $metal1 FIXED
    $encoder addPoint $x $y
    $encoder addITerm $iterm
    foreach via [dict get $stack_vias $kind] {
      $encoder addTechVia [$tech findVia $via]
    }
    incr drawn
  }
  $encoder end
}
utl::info FLW 963 "$drawn trunk pin stacks drawn, [llength $missed] pins without room: [lrange $missed 0 9]"
