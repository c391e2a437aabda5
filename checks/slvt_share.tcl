# ============================================================================
# slvt_share.tcl : share of SLVT cells in the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [input_file $::env(CHECK_DB)]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decap cells carry no function, so only cells with a
# signal pin count, ties and clock cells included. The SRAMs are macros.
set cells 0
set slvt 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  cannot_run "no standard cells in $::env(CHECK_DB)"
}

set share [expr {double($slvt) / $cells}]
check slvt_share [expr {$share <= $slvt_share_max}] \
  [format "%.1f%% (%d of %d cells)" [expr {100 * $share}] $slvt $cells] \
  [format "%.0f%%" [expr {100 * $slvt_share_max}]]
puts [format "note  %-28s %s" counted "cells with a signal pin, without $physical taps, fill and decap cells and $macros macros"]

verdict slvt_share
