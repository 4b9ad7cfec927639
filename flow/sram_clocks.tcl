# -----------------------------------------------------------------------------
# sram_clocks.tcl  SRAM clock pins and clock trunks ahead of the tree
# -----------------------------------------------------------------------------

# The tree builder would put all ten macros on a macro tree of their own,
# clocked well ahead of the registers in the channels. Their clock pins are
# taken off the clock net here, and cts.tcl hangs them on a register leaf of
# their channel once the tree stands.
set block [ord::get_db_block]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# =============================================================================
# Designed trunks
# =============================================================================

source $::env(LAYOUT_DIR)gate_split.tcl
source $::env(LAYOUT_DIR)clock_trunk.tcl

# The tree builder works below the taps only. Nets behind clock gates get a
# tree only when they are listed, so they are added here. The inverters of
# the falling-edge registers need none, because the flow copies them to
# each of their loads ahead of the tree builder.
set tree_nets [lmap net $::tap_nets {$net getName}]
foreach net $::tap_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match $::env(CTS_GATE_PATTERN) $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend tree_nets [[$output getNet] getName]
        }
      }
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets $tree_nets]
utl::info FLW 975 "tree builder runs on [llength $tree_nets] nets below the trunks"
