# -----------------------------------------------------------------------------
# placement_check.tcl  every placement fault stops the session
# -----------------------------------------------------------------------------

# Run alone, the check reads CHECK_ODB and, as the ECO does before it, takes
# out the fill and sets the padding. CHECK_EDIT names a script that changes
# the placement first.
if {[ord::get_db_block] == "NULL"} {
  read_db $::env(CHECK_ODB)
  remove_fillers
  source $::env(LAYOUT_DIR)padding.tcl
  if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
  }
}

set check_block [ord::get_db_block]
if {[catch {check_placement -verbose} check_message]} {
  # Faulty cells by kind, from the markers that the check leaves
  set check_faults {}
  set check_markers [$check_block findMarkerCategory DPL]
  if {$check_markers != "NULL"} {
    foreach category [$check_markers getMarkerCategories] {
      set names {}
      foreach marker [$category getMarkers] {
        foreach source [$marker getSources] {
          lappend names [$source getName]
        }
      }
      set names [lsort -unique $names]
      lappend check_faults "[$category getName] [llength $names] ([join [lrange $names 0 19]])"
    }
  }
  if {$check_faults == {}} {
    set check_faults [list $check_message]
  }
  utl::error FLW 977 "placement check failed: [join $check_faults {, }]"
}
utl::info FLW 978 "placement check passed on [llength [$check_block getInsts]] cells"
