# -----------------------------------------------------------------------------
# port_buffers.tcl  a buffer at every switching port
# -----------------------------------------------------------------------------

# Ports are buffered here, after the scan stitch, rather than by the port
# buffering of global placement: that one leaves out the inputs that the
# functional constraints hold constant, and the stitch rewires scan_in and
# scan_out after it.
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match "sg13g2_buf*" [[$inst getMaster] getName]]
}

# Clock ports get the root buffers of their trees instead.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net == "NULL" || $name in $clock_ports || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] == "INPUT"} {
    set logic 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]]} {
        set logic 1
      }
    }
    # A port that global placement left with buffers alone keeps them, and
    # its net is held as well: run 015 found the reset synchronizer's mux
    # moved onto rst_cfg_n by the setup repair that followed.
    if {!$logic} {
      $net setDoNotTouch 1
      continue
    }
  } elseif {[$bterm getIoType] == "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      continue
    }
    if {[is_buffer $driver] && [llength [$net getITerms]] == 1} {
      $net setDoNotTouch 1
      continue
    }
  } else {
    continue
  }
  # Brackets of a bus bit would read as an index in the parasitics, so the
  # new names carry underscores instead.
  set plain [string map {[ _ ] {}} $name]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name "port_buffer_$plain" -net_name "port_net_$plain"]

  # Later repairs must not hang logic on the port again.
  [$bterm getNet] setDoNotTouch 1
  incr added
}
utl::info FLW 960 "$added ports buffered"
