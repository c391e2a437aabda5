# ============================================================================
# place_detail.tcl : legal placement, timing and congestion at placement
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

load_views ss
read_db $build/5_global.odb
set block [ord::get_db_block]
set_kit_rc
read_constraints constraints/ipr_func.sdc
set_dont_use $dont_use_cells

# scan_en is left free, so that it gets a buffer tree and its shift paths
# get repaired with the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# Tie cells get one per load, and scan_en, long wires and slow edges get
# buffers before the cells are legalized.
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H
estimate_parasitics -placement
repair_design

# Synthesis maps for area, so the setup paths are repaired here, mostly by
# threshold swaps, which cost no area.
repair_timing -setup -repair_tns 100 -max_passes 10

# optimize_mirroring is not run, because its result follows the memory layout of the process and differs between machines.
detailed_placement
check_placement -verbose

global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $build/6_detail.odb

# ----------------------------------------------------------------------------
# Cells and area by unit
# ----------------------------------------------------------------------------

# Units are the kept modules of synthesis, found by instance name. Taps,
# end caps and the port buffers of the top level count as top.
set units {sched line_swap nbr_mem ref_build predict recon}
array set cells {}
array set area  {}
set slvt  0
set logic 0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit top
  foreach candidate $units {
    if {[string match ${candidate}/* [$inst getName]]} {
      set unit $candidate
    }
  }
  if {[$master isBlock]} {
    set unit sram
  }
  incr cells($unit)
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) : 0.0}]
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
set handle [open $reports/place_cells.txt w]
puts $handle [format "%-12s %8s %12s" unit cells area_um2]
foreach unit [concat $units top sram] {
  if {![info exists cells($unit)]} {
    continue
  }
  puts $handle [format "%-12s %8d %12.1f" $unit $cells($unit) $area($unit)]
  set used [expr {$used + $area($unit)}]
}
puts $handle [format "%-12s %8s %12.1f" core "" $core_area]
puts $handle [format "utilization  %.1f%%" [expr {100 * $used / $core_area}]]
puts $handle [format "slvt share   %.1f%% of %d cells" [expr {100.0 * $slvt / $logic}] $logic]
close $handle
puts [exec cat $reports/place_cells.txt]

# ----------------------------------------------------------------------------
# Timing at SS, ideal clocks
# ----------------------------------------------------------------------------

# Functional mode as the SDC gives it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# One line a path: slack, ends, cells on the path and the largest fanout
proc path_lines {handle path_ends} {
  foreach path_end $path_ends {
    set stages 0
    set fanout 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of $pin]
      if {[get_property $pin direction] eq "output" && $net ne ""} {
        incr stages
        set fanout [expr {max($fanout, [llength [get_pins -of $net -filter "direction==input"]])}]
      }
    }
    puts $handle [format "%-8.1f %-60s %-60s %6d %5d" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $stages $fanout]
  }
}

set handle [open $reports/place_timing.txt w]
puts $handle [format "%-8s %-60s %-60s %6s %5s" slack startpoint endpoint cells fanout]
path_lines $handle [find_timing_paths -path_delay max -group_path_count 30 -sort_by_slack]
foreach unit $units {
  puts $handle "\nworst path of each group into $unit"
  path_lines $handle [find_timing_paths -path_delay max -to [get_cells $unit/*] -group_path_count 1]
}
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
puts [exec head -n 16 $reports/place_timing.txt]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
set_global_routing_layer_adjustment ${signal_layer_bottom}-${signal_layer_top} 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/place_congestion.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1200 {*}$hidden $build/place.png
