# ============================================================================
# eco_route.tcl : full detailed route after the ECO
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
set eco_dir $build/eco
file mkdir $reports $eco_dir
set_thread_count $threads
set start [clock seconds]

# ----------------------------------------------------------------------------
# Views at both corners
# ----------------------------------------------------------------------------

source $kit_dir/liberty_suppressions.tcl
define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach corner {ss ff} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_liberty
}

read_db $build/9_eco.odb
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc

# ----------------------------------------------------------------------------
# Router count of the ECO
# ----------------------------------------------------------------------------

set eco_summary [open $reports/eco_summary.txt]
set eco_lines [read $eco_summary]
close $eco_summary
if {![regexp {router violations after the eco route\s+(\S+.*)\n} $eco_lines -> eco_violations]} {
  error "eco route: no router count in eco_summary.txt"
}
set eco_violations [string trim $eco_violations]
puts "router violations after the eco route: $eco_violations"

# ----------------------------------------------------------------------------
# Full detailed route
# ----------------------------------------------------------------------------

# The ECO leaves the nets that it changed with global routes only, since
# their incremental detailed route stalled in runs F6 and F9 (683 and 142
# violations that no later iteration removed). Every signal wire is removed
# here, and the whole design is routed again from the global routes, which
# the database keeps, as the detailed route stage does. An ECO that changed
# no cell ("not rerouted") leaves the routed database as it stands.
if {$eco_violations eq "not rerouted" || $eco_violations eq "0"} {
  puts "eco route: the ECO database stands as routed"
  set violations    $eco_violations
  set route_seconds 0
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco route: wires of $destroyed nets removed"

  set route_start [clock seconds]
  set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
  tee -variable route_log "detailed_route -output_drc $reports/eco_route_drc.rpt \
    -or_seed 1 -drc_report_iter_step 5 -verbose 1"
  set route_seconds [expr {[clock seconds] - $route_start}]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "eco route: no violation count in the router's log"
  }
  set violations [lindex $counts end]
  puts "eco route: detailed route in $route_seconds s, $violations violations"
}

# The database is written ahead of the checks, so that no later failure
# costs the route.
write_db $build/9_eco_route.odb
if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Timing after the route
# ----------------------------------------------------------------------------

# Extraction rewrites the wires that it reads, so it runs in a session of
# its own on the written database.
set ::env(EXTRACT_DB)   $build/9_eco_route.odb
set ::env(EXTRACT_SPEF) $eco_dir/9_eco_route.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/9_eco_route.spef
}

set summary [open $reports/eco_route_summary.txt w]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner {ss ff} {
    puts $summary [format "%-6s %-5s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
      route $mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts $summary "router violations after the full route  $violations"
puts $summary "eco route run time  [expr {[clock seconds] - $start}] s, detailed route $route_seconds s"
close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_route_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/eco_route_paths_ff.txt

puts [exec cat $reports/eco_route_summary.txt]
if {$violations ne "not rerouted" && $violations != 0} {
  error "eco route: $violations router violations remain"
}
