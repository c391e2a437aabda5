# ============================================================================
# report_final.tcl : extracted timing of the final database at SS and FF
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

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
read_db $build/final/ipr.final.odb
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc
# One set of extraction rules serves both corners. The SPEF is read back
# for each corner, as sign-off reads it.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final/ipr.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final/ipr.spef
}

# ----------------------------------------------------------------------------
# Summary by mode
# ----------------------------------------------------------------------------

set handle [open $reports/final_summary.txt w]
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner {ss ff} {
    puts $handle [format "%-5s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
close $handle
set_case_analysis 0 [get_ports scan_en]

foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$corner.txt
  report_clock_skew -setup -scenes $corner -digits 1 >> $reports/final_latency_$corner.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/final_latency_$corner.txt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/final_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/final_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
puts [exec cat $reports/final_summary.txt]
