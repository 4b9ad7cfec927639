# -----------------------------------------------------------------------------
# netlist_dump.tcl  cells, places and connections of a database
# -----------------------------------------------------------------------------

source $::env(ECO_SCRIPTS)load_design.tcl
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

# Masters and pin directions
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set line [list M [$master getName]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend line [$mterm getName] [$mterm getIoType]
      }
    }
    puts $out [join $line \t]
  }
}

# Cells
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]] \t]
}

# Ports and their directions
foreach bterm [$block getBTerms] {
  puts $out [join [list P [$bterm getName] [$bterm getIoType]] \t]
}

# Nets with their pins; ports as PORT and the port's name
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set line [list N [$net getName] [$net getSigType]]
  foreach iterm [$net getITerms] {
    lappend line [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend line PORT [$bterm getName]
  }
  puts $out [join $line \t]
  if {[$net isDoNotTouch]} {
    puts $out "D\t[$net getName]"
  }
}
close $out
