# ============================================================================
# route_overflow.tcl : global-route overflow from the router's log
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

lassign $argv log_file report_file
set handle [open [input_file $log_file]]
set log [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Final congestion report
# ----------------------------------------------------------------------------

# The router prints one summary after its last iteration. Its Total row
# ends in the largest horizontal and vertical edge overflow and the total.
set start [string last "Final congestion report" $log]
if {$start < 0} {
  cannot_run "no final congestion report in $log_file"
}
set summary [string range $log $start end]
set total_row {\nTotal\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)}
if {![regexp $total_row $summary -> resource demand usage horizontal vertical overflow]} {
  cannot_run "no Total row after the final congestion report in $log_file"
}

check overflow [expr {$overflow <= $overflow_max}] \
  "$overflow (largest edge $horizontal horizontal, $vertical vertical), usage $usage%" $overflow_max

# ----------------------------------------------------------------------------
# Congestion markers
# ----------------------------------------------------------------------------

# The marker file is drawn from the two-dimensional grid before layer
# assignment. It can list edges that the final total no longer counts, so
# it is printed and not judged.
if {$report_file ne "" && [file isfile $report_file]} {
  set handle [open $report_file]
  set edges [regexp -all {violation type:} [read $handle]]
  close $handle
  puts [format "note  %-28s %s" congestion_markers "$edges two-dimensional edges over capacity in [file tail $report_file]"]
}

verdict route_overflow
