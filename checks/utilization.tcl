# ============================================================================
# utilization.tcl : standard-cell utilization of the final database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db [input_file $::env(CHECK_DB)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc square_um {width height} {
  global dbu
  return [expr {double($width) * $height / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps count as cells. Fill and decap cells only take up what is left.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [square_um [$master getWidth] [$master getHeight]]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [square_um [$master getWidth] [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [square_um [$core dx] [$core dy]]
if {$cell_area == 0 || $core_area <= $macro_area} {
  cannot_run "no cells or no core outside the macros in $::env(CHECK_DB)"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set limit [format "%.0f%%" [expr {100 * $utilization_max}]]

set free [expr {$cell_area / ($core_area - $macro_area)}]
check utilization [expr {$free <= $utilization_max}] \
  [format "%.1f%% (%.0f um2 of %.0f um2 beside macros)" [expr {100 * $free}] $cell_area \
    [expr {$core_area - $macro_area}]] $limit

# The outline was sized with the SRAMs counted as used core area, so the
# same figure is judged that way too.
set whole [expr {($cell_area + $macro_area) / $core_area}]
check utilization_with_macros [expr {$whole <= $utilization_max}] \
  [format "%.1f%% (%.0f um2 with macros of %.0f um2)" [expr {100 * $whole}] \
    [expr {$cell_area + $macro_area}] $core_area] $limit

verdict utilization
