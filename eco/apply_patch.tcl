# -----------------------------------------------------------------------------
# apply_patch.tcl  netlist edits of an ECO patch file
# -----------------------------------------------------------------------------

# Nets whose pins change, which a routed layout routes again
set touched [dict create]
set added {}
set removed {}

proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc pin_of {name pin} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 980 "ECO patch: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    utl::error FLW 981 "ECO patch: no pin $pin on $name"
  }
  return $iterm
}

set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      if {$inst == "NULL"} {
        utl::error FLW 982 "ECO patch: cell $name can't be made"
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - name pin net_name
      set net [$block findNet $net_name]
      if {$net == "NULL"} {
        utl::error FLW 983 "ECO patch: no net $net_name"
      }
      [pin_of $name $pin] connect $net
      touch $net
    }
    disconnect {
      lassign $fields - name pin
      set iterm [pin_of $name $pin]
      touch [$iterm getNet]
      $iterm disconnect
    }
    remove_cell {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    remove_net {
      set name [lindex $fields 1]
      set net [$block findNet $name]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 984 "ECO patch: net $name still has pins"
      }
      dict unset touched $name
      odb::dbNet_destroy $net
    }
    default {
      utl::error FLW 985 "ECO patch: unknown edit [lindex $fields 0]"
    }
  }
}
close $patch
