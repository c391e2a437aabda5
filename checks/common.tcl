# ============================================================================
# common.tcl : limits and result lines of the own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set overflow_max            0
set slvt_share_max          0.32

# The outline starts at 46% and may only be lowered.
set utilization_max         0.46

# Skew is the stage budget of a core_clk path, also applied to fab_clk. It
# is judged as the spread of all sinks of a clock, which bounds every path.
set clock_skew_max_ps       30.0

# Insertion delay is held to half a core_clk period, which keeps the 5%
# OCV on a fully unshared clock path near 20 ps.
set clock_insertion_max_ps  420.0

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------

set failures 0

proc check {name passed figure limit} {
  global failures
  puts [format "%-4s  %-28s %-44s limit %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
  if {!$passed} {
    incr failures
  }
}

# A check that cannot read or parse its input fails.
proc cannot_run {reason} {
  puts [format "FAIL  %-28s %s" input $reason]
  exit 2
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    cannot_run "missing or empty: $path"
  }
  return $path
}

proc verdict {name} {
  global failures
  if {$failures} {
    puts "$name: $failures failed"
    exit 1
  }
  puts "$name: all passed"
}
