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
  lassign [worst_slew ff] slew limit pin
  puts $handle [format "%-6s slew at FF %.1f ps (limit %.1f) at %s" $label $slew $limit $pin]
  lassign [clock_pin_slew ss] slew pin
  puts $handle [format "%-6s clock pin slew at SS %.1f ps at %s" $label $slew $pin]
  flush $handle
}

# Worst slew against its limit at one corner, in mode func
proc worst_slew {scene} {
  tee -quiet -variable report "report_check_types -max_slew -scenes $scene -digits 1"
  if {![regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $report -> pin limit slew]} {
    error "no slew check in the report at $scene"
  }
  return [list $slew $limit $pin]
}

# Worst slew at a register clock pin at one corner
proc clock_pin_slew {scene} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    tee -quiet -variable line "report_slews -scenes $scene $pin"
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line -> rise fall]} {
      error "no slew at [get_full_name $pin]"
    }
    if {max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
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
# Parasitics of the nets that the repair changes
# ----------------------------------------------------------------------------

# Without an estimate a net that the repair creates has no wire at all
# (EST-0027). In run R1 the slew buffer predict/wire16240 took the 72 loads
# of predict/net12868, the setup repair read their 110 ps of wire delay as
# none, and the route put -44.9 ps back on the top_slot paths of lane 0.
# Every net is estimated from placement first and the SPEF is read over
# the estimates. The kit's wire RC gives about half the extracted wire
# delay of this layout (run R1, routed database: median 0.56, nets of more
# than 16 loads 0.48), and twice its resistance with 1.2 times its
# capacitance brings both medians near 1 (0.85 and 1.03).
set rc_file [open $kit_dir/setRC.tcl]
regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> wire_r wire_c
close $rc_file
set_wire_rc -signal -resistance [expr {2.0 * $wire_r}] -capacitance [expr {1.2 * $wire_c}]
estimate_parasitics -placement

# The resizer estimates again every net of a cell that it sizes, and with
# these factors one large net in ten still reads 40% short of its wire
# (run R1: predict/net12220, 87 loads, 76 ps to its farthest load
# extracted, 35 ps in the kit's estimate). The SPEF is therefore read
# again after each repair, so that a net that kept its pins gets its
# extracted wire back and only the nets that the repair created or split
# keep estimates. The SPEF names pins that split nets lost (STA-1651)
# until those nets are estimated.
suppress_message STA 1651
proc restore_extracted {} {
  global eco_dir pins_before
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/9_route.spef
  }
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap pin [$net getITerms] {$pin getName}]]
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins ne $pins_before($name)} {
      est::estimate_parasitic_net [sta::find_net $name]
      incr estimated
    }
  }
  return $estimated
}
restore_extracted

# ----------------------------------------------------------------------------
# Clock leaves of the paths under the margin
# ----------------------------------------------------------------------------

# The worst setup paths at SS carry 30 to 50 ps of skew between two leaves
# (runs F4 and F6), which no change on the data path takes back. In the
# release run's first ECO, the paths from predict/bank_even[1] to the
# pi_base registers were SLVT from end to end and stayed 4.9 ps short, with
# their capture clock 44 ps ahead of their launch clock. For each path
# under the margin, the capture leaf's driver is tried one size down or one
# threshold slower, and the launch leaf's one size up or one threshold
# faster, and a change stays where it lowers the setup shortfall at SS
# without bringing hold at SS or FF below the reach of the hold repair or a
# leaf's sink slew past its bound. Every wire is routed again after the
# ECO, so a new size costs no route of its own.
set leaf_ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set leaf_flavours {R L SL}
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

# Worst setup slack at SS, the sum of what the endpoints under the margin
# lack, and the worst hold slack at SS and FF
proc leaf_figures {margin} {
  set short 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set short [expr {$short + [get_property $path_end slack] - $margin}]
  }
  return [list [sta::worst_slack -scene ss -max] $short \
    [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]]
}

# The masters that a leaf driver may take: one size along its ladder and
# one threshold along the flavours, later for a capture leaf (step -1) and
# earlier for a launch leaf (step 1)
proc leaf_moves {master kind step} {
  global leaf_ladders leaf_flavours
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
    return {}
  }
  set moves {}
  set ladder [dict get $leaf_ladders $kind]
  set position [lsearch -exact $ladder $base]
  set index [expr {$position + $step}]
  if {$position >= 0 && $index >= 0 && $index < [llength $ladder]} {
    lappend moves [lindex $ladder $index]_ASAP7_75t_$flavour
  }
  set position [lsearch -exact $leaf_flavours $flavour]
  set index [expr {$position + $step}]
  if {$position >= 0 && $index >= 0 && $index < [llength $leaf_flavours]} {
    lappend moves ${base}_ASAP7_75t_[lindex $leaf_flavours $index]
  }
  return $moves
}

proc leaf_passes {label margin} {
  global hold_floor leaf_slew_max
  set total 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set trials {}
    foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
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
    lassign [leaf_figures $margin] wns short hold
    dict for {driver trial} $trials {
      lassign $trial kind step
      set original [$driver getMaster]
      foreach move [leaf_moves [$original getName] $kind $step] {
        set other [[ord::get_db] findMaster $move]
        if {$other eq "NULL"} {
          continue
        }
        set slew_before [leaf_slew $driver $kind]
        $driver swapMaster $other
        set slew_after [leaf_slew $driver $kind]
        lassign [leaf_figures $margin] new_wns new_short new_hold
        if {$new_short > $short + 0.5 && $new_wns >= $wns - 0.1
            && ($new_hold >= $hold_floor || $new_hold >= $hold)
            && ($slew_after <= $leaf_slew_max || $slew_after <= $slew_before)} {
          lassign [list $new_wns $new_short $new_hold] wns short hold
          puts [format "leaf %s: %s %s to %s" $label [$driver getName] [$original getName] $move]
          incr accepted
          break
        }
        $driver swapMaster $original
      }
    }
    incr total $accepted
    puts [format "leaf %s pass %d: %d of %d leaf drivers changed, setup wns %.1f ps, short %.1f ps, hold wns %.1f ps" \
      $label $pass $accepted [dict size $trials] $wns $short $hold]
    if {$accepted == 0} {
      break
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Slew, setup and hold repair
# ----------------------------------------------------------------------------

# The margin of 10% buffers the nets that end near a slew limit on the
# routed parasitics. In run F9 a net of 72 loads (predict/net12868, one
# BUFx10 over 35 by 20 um) read 301 ps at FF against 320 ps after the
# detailed route, and the threshold swaps of its loads, whose SLVT pins
# load it more, took it to 328.6 ps at sign-off.
set count_start [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
set count_design [llength [$block getInsts]]

# The resizer estimates again every net of a cell that it swaps, so its
# own view of the swapped paths is that of the estimates, not of the
# extracted wires (run E2: -92.1 ps in its view where the extraction read
# -19.1 ps), and it stops early. The swaps then go on here on the
# extracted wires: every LVT or RVT data cell on a path under the margin
# at SS takes its SLVT twin, and the SPEF is read back. Clock cells, clock
# gates and SRAMs keep their threshold.
proc swap_failing_paths {margin} {
  set block [ord::get_db_block]
  set done {}
  set count 0
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set name [regsub {/[^/]+$} [get_full_name $pin] {}]
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base flavour] || [string match ICG* $master]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$clock_cell || $faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      incr count
    }
  }
  return $count
}

proc swap_rounds {label margin} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set count [swap_failing_paths $margin]
    restore_extracted
    set worst [sta::worst_slack -scene ss -max]
    puts [format "setup %s, swaps %d: %d cells to SLVT, %.1f ps at SS on extracted wires" $label $pass $count $worst]
    if {$count == 0 || $worst >= $margin} {
      break
    }
  }
  return $worst
}
# Setup is repaired by threshold swaps first. A swap keeps the cell's
# footprint and pin shapes, so its wires stay as routed and the extraction
# stands for it. On run F11's routed database the resizer's swaps alone
# took setup at SS from -52.7 to -19.1 ps and then stopped (run E2). Where
# the swaps do not reach the margin, cells are sized up as well; every
# change of footprint calls for a route of the nets around it. The target
# is the 5 ps that the flow must end with and 3 ps for the route of the
# changed nets. Each step ends with the extracted wires read back.
set setup_margin 8.0
leaf_passes "before the repair" $setup_margin
timing_summary $summary leaves
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 -max_passes 10
restore_extracted
puts [format "setup, resizer swaps: %.1f ps at SS on extracted wires" [sta::worst_slack -scene ss -max]]
set worst [swap_rounds "resizer swaps" $setup_margin]
for {set round 0} {$round < 2 && $worst < $setup_margin} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup -repair_tns 100 -max_passes 10
  restore_extracted
  puts [format "setup, sizing round %d: %.1f ps at SS on extracted wires" $round [sta::worst_slack -scene ss -max]]
  set worst [swap_rounds "sizing round $round" $setup_margin]
}

# Paths that the data-path repair left under the margin try their clock
# leaves once more.
if {$worst < $setup_margin && [leaf_passes "after the repair" $setup_margin] > 0} {
  set worst [swap_rounds "after the leaves" $setup_margin]
}

# A last resizer round with every move but buffer removal took the release
# run's fourth ECO from -2.2 to -12.6 ps at SS on the extracted wires, the
# resizer judging its moves on estimated wires; with buffer removal it
# stopped with GRT-0703 in the third. The ECO ends with the leaves, and
# the threshold swaps after the route take up what is left.

# Hold is repaired to 10 ps, in up to three passes, each judged on the
# extracted wires read back. In the release run R3 one pass at 8 ps ended
# at +8.0 ps in the resizer's own view, +5.5 ps at FF with the extracted
# wires read back and +3.3 ps after the full route (scan_in[0] to a
# scheduler flop). A margin of 14 ps found 3,106 endpoints on run R4's
# routed database and stopped at the buffer limit (run E3); 10 ps found
# 330. The flat timing of the SoC reads hold a few picoseconds worse than
# this block.
set hold_margin 10.0
for {set pass 0} {$pass < 3} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  restore_extracted
  set hold_worst [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
  puts [format "hold, pass %d: %.1f ps at SS and FF on extracted wires" $pass $hold_worst]
  if {$hold_worst >= $hold_margin - 0.5} {
    break
  }
}
set count_hold [llength [$block getInsts]]
restore_extracted

# An SLVT load has a larger input capacitance than its LVT twin, so the
# swaps raise the slew of the nets that they load: in run E2 the enable
# net of a clock gate read 388 ps at FF after the setup repair. The slew
# repair runs again on the swapped layout, with the same margin.
repair_design -slew_margin 10 -cap_margin 10
set count_slew [llength [$block getInsts]]
restore_extracted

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

set changes ""
append changes [format "%-28s %6d\n" "cells resized" [llength $resized]]
append changes [format "%-28s %6d\n" "cells swapped in threshold" [llength $swapped]]
append changes [format "%-28s %6d\n" "buffers from design repair" [expr {$count_design - $count_start}]]
append changes [format "%-28s %6d\n" "buffers from hold repair" [expr {$count_hold - $count_design}]]
append changes [format "%-28s %6d\n" "buffers from the second slew repair" [expr {$count_slew - $count_hold}]]
append changes [format "%-28s %6d\n" "cells inserted in all" [llength $inserted]]
append changes [format "%-28s %6d\n" "cells removed" $removed]
append changes [format "%-28s %5.1f%% (%d of %d cells)\n" "SLVT share" $slvt_share $slvt_cells $cells]
append changes "\n"
foreach {kind instances} [list resized $resized swapped $swapped inserted $inserted] {
  foreach inst $instances {
    set name [$inst getName]
    set old [expr {[info exists master_before($name)] ? $master_before($name) : "-"}]
    append changes [format "%-9s %-40s %-24s %s\n" $kind $name $old [[$inst getMaster] getName]]
  }
}
# The list is written through the channel ensemble: in one session of the
# trial run E2, the plain close command stopped with a wrong argument count
# after the repair.
set handle [open $reports/eco_changes.txt w]
chan puts -nonewline $handle $changes
chan close $handle
puts [exec head -n 7 $reports/eco_changes.txt]

if {$slvt_share >= 32.0} {
  error "eco: SLVT share [format %.1f $slvt_share]% reaches the 32% limit"
}

# ----------------------------------------------------------------------------
# Legal places for new and resized cells
# ----------------------------------------------------------------------------

# Every other placed cell is locked, so that only the changed cells move.
# A free site on each side of a changed cell keeps the access points of
# its neighbours' pins. In runs F6 and F9 the router stopped with DRT-1231
# on the scan enable pin of a flop beside a new buffer.
foreach inst [concat $resized $inserted] {
  set movable([$inst getName]) 1
  dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [concat $resized $inserted] {
  set location_legal([$inst getName]) [$inst getLocation]
}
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
restore_extracted

# Slack of the legal ECO, which the route is held to
timing_summary $summary legal
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  odb::dbDoubleProperty_create $block eco_setup_ss_$mode [sta::worst_slack -scene ss -max]
  odb::dbDoubleProperty_create $block eco_hold_ff_$mode [sta::worst_slack -scene ff -min]
}
unset_case_analysis [get_ports scan_en]

# Displacement of the changed cells in legalization, and no other cell moved
set moved 0
set displacement_sum 0.0
set displacement_max 0.0
set unchanged_moved 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location_legal($name)]} {
    lassign $location_legal($name) x_before y_before
    lassign [$inst getLocation] x_after y_after
    set distance [expr {(abs($x_after - $x_before) + abs($y_after - $y_before)) / double($dbu)}]
    if {$distance > 0} {
      incr moved
      set displacement_sum [expr {$displacement_sum + $distance}]
      set displacement_max [expr {max($displacement_max, $distance)}]
    }
  } elseif {[info exists location_before($name)] && [$inst getLocation] ne $location_before($name)} {
    incr unchanged_moved
    puts "eco: unchanged cell $name moved"
  }
}
if {$unchanged_moved} {
  error "eco: legalization moved $unchanged_moved cells that the ECO did not change"
}
odb::dbIntProperty_create $block eco_cells_moved $moved

# Changed cells with their boxes in um, for the picture of the ECO
set handle [open $reports/eco_cells.tsv w]
chan puts $handle "kind\tcell\tmaster\tx0\ty0\tx1\ty1"
set die [$block getDieArea]
chan puts $handle [format "die\tipr\t-\t%.3f\t%.3f\t%.3f\t%.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {kind instances} [list macro $macros resized $resized swapped $swapped inserted $inserted] {
  foreach inst $instances {
    set box [$inst getBBox]
    chan puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
chan close $handle
puts [format "eco: legalization moved %d of %d changed cells, %.2f um on average and %.2f um at most; no other cell moved" \
  $moved [array size location_legal] [expr {$moved ? $displacement_sum / $moved : 0.0}] $displacement_max]

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed, or when a cell on it was
# resized or moved. Threshold swaps keep the pin shapes, so their nets keep
# their wires.
foreach inst [concat $resized $inserted] {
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
set clock_nets_destroyed 0
foreach name [array names touched] {
  set wire [$touched($name) getWire]
  if {$wire ne "NULL"} {
    if {[$touched($name) getSigType] eq "CLOCK"} {
      incr clock_nets_destroyed
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "changed cells moved: $moved, nets touched: [array size touched], wires removed: $destroyed ($clock_nets_destroyed clock nets)"

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

# The global router drops the wires of every net that it finds changed,
# and that includes the nets of a cell whose master was tried and put back
# (58 nets in run E5), and of threshold swaps, which keep their pin shapes.
# The wires of every net that the ECO did not touch are therefore set aside
# over its route and put back, so that the next stage routes the touched
# nets alone.
set set_aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists touched([$net getName])] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  odb::dbWire_detach $wire
  lappend set_aside $net $wire
}
puts "wires set aside over the global route: [expr {[llength $set_aside] / 2}]"

if {[array size touched] == 0} {
  puts "eco: no cell changed, the routed database is kept"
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
}
foreach {net wire} $set_aside {
  odb::dbWire_attach $wire $net
}
write_db $build/9_eco.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

# The changed nets have no detailed wires yet, so these reports give the
# state after the repair ('repaired' in the summary). The route stage
# extracts the changed layout.
puts $summary "eco run time  [expr {[clock seconds] - $start}] s"
chan close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/eco_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

puts [exec cat $reports/eco_summary.txt]
