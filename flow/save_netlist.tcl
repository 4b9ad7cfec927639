# -----------------------------------------------------------------------------
# save_netlist.tcl  database to a flat netlist
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)

# Cells without a logic function
# Fill, decap, taps and antenna diodes have a class of their own. A cell
# that drives no signal has no function either, whatever its class.
proc drives_signal {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

set physical {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK} || ![drives_signal $master]} {
    lappend physical [$master getName]
    incr total
  }
}
set physical [lsort -unique $physical]
utl::info FLW 991 "$total cells of [llength $physical] masters without a logic function: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Every cell with its supply pins, for layout versus schematic at chip
# level, and every cell without them for a timer that reads the whole
# extraction
if {[info exists ::env(PHYSICAL_NETLIST_FILE)]} {
  write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)
}
if {[info exists ::env(TIMING_NETLIST_FILE)]} {
  write_verilog $::env(TIMING_NETLIST_FILE)
}
