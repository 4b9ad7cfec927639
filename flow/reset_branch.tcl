# -----------------------------------------------------------------------------
# reset_branch.tcl  own reset branch for the falling-edge SRAM registers
# -----------------------------------------------------------------------------

# The registers that drive the SRAM pins on the falling edge release their
# reset half a cycle after the synchronizer. Within the shared reset tree
# their branch ran through some 30 repair buffers along the macro columns
# and missed recovery by 0.35 ns, so they get a buffer of their own on the
# reset root here, placed amid them, and repair builds their tree apart.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each register's reset is traced back through the repeaters of synthesis
# to its source. Registers that an even number of inverters ties to the
# core reset synchronizer take the branch.
set loads {}
set repeaters {}
set others 0
foreach inst [$block getInsts] {
  if {![string match {u_symbuf.u_sram_*$_DFF_N*} [$inst getName]]} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset == "NULL" || [$reset getNet] == "NULL"} {
    continue
  }
  set net [$reset getNet]
  set inverted 0
  set chain {}
  while {[set driver [driver_of $net]] != ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver != "" && !$inverted && [string match u_core_reset.* [[$driver getInst] getName]]} {
    set root $net
    lappend loads $reset
    lappend repeaters {*}$chain
  } else {
    incr others
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 944 "no falling-edge SRAM register takes the core reset"
}

# The buffer goes to the register nearest the registers' centre, which lies
# in a channel row rather than on a macro.
set xs {}
set ys {}
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best -1
foreach x $xs y $ys {
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$best < 0 || $distance < $best} {
    set best $distance
    set place [list $x $y]
  }
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] reset_branch_buffer]
set branch [odb::dbNet_create $block reset_branch_net]
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $branch
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $branch
}

# Repeaters of synthesis that drive nothing any more
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [lsort -unique $repeaters] {
    if {[lsearch -exact $repeaters $inst] < 0} {
      continue
    }
    set output [[$inst getMaster] findMTerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]]
    set out_net [[$inst findITerm [$output getName]] getNet]
    if {$out_net == "NULL" || [$out_net getITermCount] == 1 && [$out_net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      if {$out_net != "NULL"} {
        odb::dbNet_destroy $out_net
      }
      set repeaters [lsearch -all -inline -not -exact $repeaters $inst]
      incr removed
      set changed 1
    }
  }
}
$buffer setLocation {*}$place
$buffer setPlacementStatus PLACED
global_connect
utl::info FLW 943 "[llength $loads] falling-edge SRAM registers moved from [$root getName] to their own reset branch, $removed repeaters removed, $others on other resets"
