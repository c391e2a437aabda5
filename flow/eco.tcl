# ============================================================================
# eco.tcl : timing repair on the routed database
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

read_db $build/9_route.odb
set block [ord::get_db_block]

# A SPEF names the nodes of a net NET:N, which the reader takes for pins of
# a cell that bears the net's name. Such cells are renamed as in the fill
# stage, and the renamed database is the one extracted.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "cells renamed apart from nets: $renamed"

# A net that bears a port's name but no longer reaches that port, such as a
# scan output's net once its port buffer stands in between, would be merged
# with the port in the netlist. It is renamed as well.
set nets_renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename [string map {[ _ ] {}} $name]_inner
    incr nets_renamed
  }
}
puts "nets renamed apart from ports: $nets_renamed"
set routed_database $build/9_route.odb
if {$renamed || $nets_renamed} {
  set routed_database $eco_dir/9_route_renamed.odb
  write_db $routed_database
}
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Extraction rewrites the wires that it reads and drops the router's
# patches (run E1), so each database is extracted in a session of its own
# and only the SPEF is read here.
proc read_parasitics {database spef} {
  set ::env(EXTRACT_DB)   $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {handle label} {
  foreach {mode value} {func 0 shift 1} {
    set_case_analysis $value [get_ports scan_en]
    foreach corner {ss ff} {
      puts $handle [format "%-6s %-5s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
        $label $mode $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  flush $handle
}

read_parasitics $routed_database $eco_dir/9_route.spef
set summary [open $reports/eco_summary.txt w]
timing_summary $summary before

# ----------------------------------------------------------------------------
# Netlist and placement before repair
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name)   [[$inst getMaster] getName]
  set location_before($name) [$inst getLocation]
}
foreach net [$block getNets] {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [$pin getName]
  }
  set pins_before([$net getName]) [lsort $pins]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
set_global_routing_layer_adjustment ${signal_layer_bottom}-${signal_layer_top} 0.25
set_dont_use $dont_use_cells

# Shift paths get hold repair only with the scan enable free.
unset_case_analysis [get_ports scan_en]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves of the worst setup paths
# ----------------------------------------------------------------------------

# The worst setup paths at SS carry 30 to 50 ps of skew between two leaves
# (runs F4 and F6), which sizing on the data path cannot take back. The
# capture leaf's driver goes one size down, or the launch leaf's one size
# up, where that lowers the negative slack at SS without bringing hold at
# SS or FF below the reach of the hold repair.
set leaf_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set hold_floor -15.0

proc clock_leaf {register} {
  set block [ord::get_db_block]
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  }
  if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return [list $driver ICG]
      }
      if {[regexp {_leaf_buffer[0-9]+$|_clock_buffer$|_split$} [$driver getName]]} {
        return [list $driver BUF]
      }
    }
  }
  return {}
}

# Worst clock pin slew at a leaf's sinks, the largest over the corners (SS).
# The F6 leaf step had no such bound and left 100 pins at up to 114 ps at
# TT, where SS read 128 ps at the same pin. 64 ps at SS keeps TT below 60.
set leaf_slew_max 64.0

proc leaf_slew {driver kind} {
  set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
  set worst 0.0
  foreach iterm [[[$driver findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc skew_figures {} {
  return [list [sta::worst_slack -scene ss -max] [sta::total_negative_slack -scene ss -max] \
    [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]]
}

set leaves_resized {}
for {set pass 0} {$pass < 3} {incr pass} {
  set trials {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 300 \
      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set end_register   [regsub {/[^/]+$} [get_full_name [$path pin]] {}]
    set start_register [regsub {/[^/]+$} [get_full_name [lindex [[$path path] pins] 0]] {}]
    foreach {register step} [list $end_register -1 $start_register 1] {
      set leaf [clock_leaf $register]
      if {[llength $leaf] && ![dict exists $trials [lindex $leaf 0]]} {
        dict set trials [lindex $leaf 0] [list [lindex $leaf 1] $step]
      }
    }
  }
  set accepted 0
  lassign [skew_figures] wns tns hold
  dict for {driver trial} $trials {
    lassign $trial kind step
    set ladder   [dict get $leaf_ladders $kind]
    set original [$driver getMaster]
    set position [lsearch -exact $ladder [regsub {_ASAP7_75t_[A-Z]+$} [$original getName] {}]]
    set index    [expr {$position + $step}]
    if {$position < 0 || $index < 0 || $index >= [llength $ladder]} {
      continue
    }
    set suffix [regsub {^.*(_ASAP7_75t_[A-Z]+)$} [$original getName] {\1}]
    set slew_before [leaf_slew $driver $kind]
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $index]$suffix]
    set slew_after [leaf_slew $driver $kind]
    lassign [skew_figures] new_wns new_tns new_hold
    if {$new_tns > $tns + 1.0 && $new_wns >= $wns - 0.1
        && ($new_hold >= $hold_floor || $new_hold >= $hold)
        && ($slew_after <= $leaf_slew_max || $slew_after <= $slew_before)} {
      lassign [list $new_wns $new_tns $new_hold] wns tns hold
      dict set leaves_resized [$driver getName] 1
      incr accepted
    } else {
      $driver swapMaster $original
    }
  }
  puts [format "leaf skew pass %d: %d of %d leaf drivers resized, setup wns %.1f ps tns %.1f ps, hold wns %.1f ps" \
    $pass $accepted [dict size $trials] $wns $tns $hold]
  if {$accepted == 0} {
    break
  }
}
timing_summary $summary leaves
unset_case_analysis [get_ports scan_en]

# Nets that the repair creates carry no parasitics until the next
# extraction (EST-0027). The routed source of the estimator would give them
# global-route values, but it stops repair_design here with RSZ-0074.
set count_start [llength [$block getInsts]]
repair_design
set count_design [llength [$block getInsts]]

# Setup is repaired by sizing and threshold swaps alone, so that the nets
# and most wires stay as routed.
repair_timing -setup -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# With extracted parasitics the margin covers the few picoseconds by which
# hold reads worse in the flat timing of the SoC, and the change of a full
# route after the ECO, which moved one scan input path by 5.7 ps in run F6.
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set count_hold [llength [$block getInsts]]

# Slack after the repair, on the routed parasitics of unchanged nets and
# estimates for the new ones, before the cells are legalized
timing_summary $summary repaired

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

set resized  {}
set swapped  {}
set inserted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![info exists master_before($name)]} {
    lappend inserted $inst
  } elseif {$cell ne $master_before($name)} {
    set old_base [regsub {_ASAP7_75t_[A-Z]+$} $master_before($name) {}]
    set new_base [regsub {_ASAP7_75t_[A-Z]+$} $cell {}]
    if {$old_base eq $new_base} {
      lappend swapped $inst
    } else {
      lappend resized $inst
    }
  }
}
set removed 0
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# SLVT share over cells with a signal pin, as the own check counts it
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

set changes [open $reports/eco_changes.txt w]
puts $changes [format "%-28s %6d" "cells resized" [llength $resized]]
puts $changes [format "%-28s %6d" "cells swapped in threshold" [llength $swapped]]
puts $changes [format "%-28s %6d" "buffers from design repair" [expr {$count_design - $count_start}]]
puts $changes [format "%-28s %6d" "buffers from hold repair" [expr {$count_hold - $count_design}]]
puts $changes [format "%-28s %6d" "cells inserted in all" [llength $inserted]]
puts $changes [format "%-28s %6d" "cells removed" $removed]
puts $changes [format "%-28s %5.1f%% (%d of %d cells)" "SLVT share" $slvt_share $slvt_cells $cells]
puts $changes ""
foreach {kind list} [list resized $resized swapped $swapped inserted $inserted] {
  foreach inst $list {
    set name [$inst getName]
    set old [expr {[info exists master_before($name)] ? $master_before($name) : "-"}]
    puts $changes [format "%-9s %-40s %-24s %s" $kind [$inst getName] $old [[$inst getMaster] getName]]
  }
}
close $changes
puts [exec head -n 7 $reports/eco_changes.txt]

if {$slvt_share >= 32.0} {
  error "eco: SLVT share [format %.1f $slvt_share]% reaches the 32% limit"
}

# ----------------------------------------------------------------------------
# Legal places for new and resized cells
# ----------------------------------------------------------------------------

# Every other placed cell is locked, so that only the changed cells move.
foreach inst [concat $resized $inserted] {
  set movable([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists movable([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed, or when a cell on it was
# resized or moved. Threshold swaps keep the pin shapes, so their nets keep
# their wires.
set moved 0
foreach inst [concat $resized $inserted] {
  set name [$inst getName]
  if {[info exists location_before($name)] && [$inst getLocation] ne $location_before($name)} {
    incr moved
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touched([$net getName]) $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [$pin getName]
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || [lsort $pins] ne $pins_before($name)} {
    set touched($name) $net
  }
}
set destroyed 0
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "changed cells moved: $moved, nets touched: [array size touched], wires removed: $destroyed"

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# With no cell changed the routed database stands as it is, since the
# router would still take half an hour for its first pass over the die.
#
# Otherwise the changed nets get global routes only. Their incremental
# detailed route did not converge in two full layouts: in run F6 it stayed
# at 683 violations from the fifth to the twentieth iteration, in run F9 at
# 142 from the third, after a restart for DRT-1231 (50 and 77 minutes), and
# the full route of the next stage took over both times and reached zero.
# That stage now routes the whole design from the guides that this global
# route leaves.
if {[array size touched] == 0} {
  puts "eco: no cell changed, the routed database is kept"
  set violations "not rerouted"
  global_route -end_incremental
} else {
  tee -variable route_log "global_route -end_incremental -verbose \
    -congestion_report_file $reports/eco_congestion.rpt"
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log]
  if {![llength $totals]} {
    error "eco global route: no congestion summary in the router's report"
  }
  lassign [lrange $totals end-2 end] horizontal vertical overflow
  puts "eco global route overflow: $overflow"
  if {$overflow > 0} {
    error "eco global route: overflow $overflow (horizontal $horizontal, vertical $vertical)"
  }
  set violations "not detail-routed"
}
write_db $build/9_eco.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

# The changed nets have no detailed wires, so the slack of the changed
# layout is extracted after the full route of the next stage. The path
# reports give the state after the repair ('repaired' in the summary).
puts $summary "router violations after the eco route  $violations"
puts $summary "eco run time  [expr {[clock seconds] - $start}] s"
close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/eco_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

puts [exec cat $reports/eco_summary.txt]
