# ============================================================================
# eco_vt.tcl : threshold swaps on the routed database
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
set eco_dir $build/eco
file mkdir $reports $eco_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views at SS, TT and FF
# ----------------------------------------------------------------------------

source $kit_dir/liberty_suppressions.tcl
define_corners ss tt ff
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach corner {ss tt ff} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_liberty
}

read_db $build/9_eco_route.odb
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc

# The route stage's SPEF belongs to the same wires, since a threshold swap
# keeps every pin shape.
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco_dir/9_eco_route.spef
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Setup at SS and hold at SS and FF end at least 5 ps above zero in both
# modes, on the extracted wires. Release 1.0 ended at +0.23 ps of setup,
# which the same flow on another machine missed by 0.011 ps. The swaps aim
# at 6 ps, so that sign-off's own extraction, which read release 1.0's
# setup 0.03 ps away from this stage's, meets the 5 ps of the own margin
# check.
set margin 6.0
set final_margin 5.0

# Shift paths count as well, as in the ECO's repair.
unset_case_analysis [get_ports scan_en]

# Sum of the amounts by which endpoints fall short of the margin
proc shortfall {delay scene} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $::margin] {
    set total [expr {$total + [get_property $path_end slack] - $::margin}]
  }
  return $total
}

proc figures {} {
  return [list [sta::worst_slack -scene ss -max] [shortfall max ss] \
    [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}] \
    [expr {[shortfall min ss] + [shortfall min ff]}]]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Data-path cells of one flavour on the paths short of the margin
proc candidates {delay scene flavour} {
  set block [ord::get_db_block]
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $::margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set name [regsub {/[^/]+$} [get_full_name $pin] {}]
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || [dict exists $found [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$flavour $master] || [string match ICG* $master]} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {!$clock_cell} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return $found
}

# Driver of a register's clock pin when it is a clock gate or a leaf
# buffer of the tree, with its kind
proc clock_leaf {register} {
  set block [ord::get_db_block]
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm clk]
  }
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]
          || [regexp {_leaf_buffer[0-9]+$|_clock_buffer$|_split$} [$driver getName]]} {
        return $driver
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Swaps along the paths short of the margin
# ----------------------------------------------------------------------------

# Setup: a data-path cell of a path under the margin at SS goes from LVT to
# SLVT where the shortfall falls and hold keeps its figures. Hold: an SLVT
# cell of a path under the margin at FF goes back to LVT where the hold
# shortfall falls and setup keeps its figures. Clock cells keep their
# threshold.
lassign [figures] wns short hold hold_short
set first [list $wns $short $hold $hold_short]
set swapped {}
set leaves_swapped 0
foreach {kind delay scene from to} {setup max ss L SL hold min ff SL L} {
  # Paths that stay short after the data-path swaps are SLVT from end to
  # end, and the skew between their leaves decides them. The capture leaf
  # takes the next slower threshold and the launch leaf the next faster,
  # where the setup shortfall falls and hold keeps its figures or the
  # margin; a threshold twin keeps the leaf's wires.
  if {$kind eq "hold" && $short < 0.0} {
    set flavours {R L SL}
    for {set pass 0} {$pass < 2} {incr pass} {
      set trials {}
      foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 50 \
          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set end_register   [regsub {/[^/]+$} [get_full_name [$path_end pin]] {}]
        set start_register [regsub {/[^/]+$} [get_full_name [lindex [[$path_end path] pins] 0]] {}]
        foreach {register step} [list $end_register -1 $start_register 1] {
          set leaf [clock_leaf $register]
          if {$leaf ne "" && ![dict exists $trials [$leaf getName]]} {
            dict set trials [$leaf getName] [list $leaf $step]
          }
        }
      }
      set kept 0
      dict for {name trial} $trials {
        lassign $trial leaf step
        set original [$leaf getMaster]
        if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$original getName] -> base flavour]} {
          continue
        }
        set index [expr {[lsearch -exact $flavours $flavour] + $step}]
        if {[lsearch -exact $flavours $flavour] < 0 || $index < 0 || $index >= [llength $flavours]} {
          continue
        }
        set other [[ord::get_db] findMaster $base[lindex $flavours $index]]
        if {$other eq "NULL"} {
          continue
        }
        $leaf swapMaster $other
        lassign [figures] new_wns new_short new_hold new_hold_short
        if {$new_short > $short + 0.05 && $new_wns >= $wns - 0.05
            && $new_hold >= min($hold, $margin) && $new_hold_short >= $hold_short - 0.05} {
          lassign [list $new_wns $new_short $new_hold $new_hold_short] wns short hold hold_short
          lappend swapped [list $name [$original getName] [$other getName]]
          incr kept
        } else {
          $leaf swapMaster $original
        }
      }
      incr leaves_swapped $kept
      puts [format "leaf pass %d: %d of %d leaves swapped, setup wns %.1f ps short %.1f ps, hold wns %.1f ps short %.1f ps" \
        $pass $kept [dict size $trials] $wns $short $hold $hold_short]
      if {$kept == 0 || $short >= 0.0} {
        break
      }
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    if {($kind eq "setup" && $short >= 0.0) || ($kind eq "hold" && $hold_short >= 0.0)} {
      break
    }
    set trials [candidates $delay $scene $from]
    set kept 0
    dict for {name inst} $trials {
      set original [$inst getMaster]
      set other [[ord::get_db] findMaster [regsub "_$from\$" [$original getName] "_$to"]]
      if {$other eq "NULL"} {
        continue
      }
      $inst swapMaster $other
      lassign [figures] new_wns new_short new_hold new_hold_short
      if {$kind eq "setup"} {
        set better [expr {$new_short > $short + 0.05 && $new_wns >= $wns - 0.05
          && $new_hold >= min($hold, $margin) && $new_hold_short >= $hold_short - 0.05}]
      } else {
        set better [expr {$new_hold_short > $hold_short + 0.05 && $new_hold >= $hold - 0.05
          && $new_wns >= min($wns, $margin) && $new_short >= $short - 0.05}]
      }
      if {$better} {
        lassign [list $new_wns $new_short $new_hold $new_hold_short] wns short hold hold_short
        lappend swapped [list $name [$original getName] [$other getName]]
        incr kept
      } else {
        $inst swapMaster $original
      }
    }
    puts [format "%s pass %d: %d of %d cells swapped, setup wns %.1f ps short %.1f ps, hold wns %.1f ps short %.1f ps" \
      $kind $pass $kept [dict size $trials] $wns $short $hold $hold_short]
    if {$kept == 0} {
      break
    }
  }
}

# Hold paths that stay short after the swaps back have no SLVT cell left.
# Their clock leaves decide them: the capture leaf takes the next faster
# threshold and the launch leaf the next slower, where the hold shortfall
# falls and setup keeps its figures or the margin. In the release run R6
# the ECO's hold repair left an SRAM address input at +6.2 ps at FF on
# LVT cells, which the resizer read as +10.0 ps on its own estimates.
if {$hold_short < 0.0} {
  set flavours {R L SL}
  for {set pass 0} {$pass < 2} {incr pass} {
    set trials {}
    foreach scene {ff ss} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 50 \
          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
        set end_register   [regsub {/[^/]+$} [get_full_name [$path_end pin]] {}]
        set start_register [regsub {/[^/]+$} [get_full_name [lindex [[$path_end path] pins] 0]] {}]
        foreach {register step} [list $end_register 1 $start_register -1] {
          set leaf [clock_leaf $register]
          if {$leaf ne "" && ![dict exists $trials [$leaf getName]]} {
            dict set trials [$leaf getName] [list $leaf $step]
          }
        }
      }
    }
    set kept 0
    dict for {name trial} $trials {
      lassign $trial leaf step
      set original [$leaf getMaster]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$original getName] -> base flavour]} {
        continue
      }
      set index [expr {[lsearch -exact $flavours $flavour] + $step}]
      if {[lsearch -exact $flavours $flavour] < 0 || $index < 0 || $index >= [llength $flavours]} {
        continue
      }
      set other [[ord::get_db] findMaster $base[lindex $flavours $index]]
      if {$other eq "NULL"} {
        continue
      }
      $leaf swapMaster $other
      lassign [figures] new_wns new_short new_hold new_hold_short
      if {$new_hold_short > $hold_short + 0.05 && $new_hold >= $hold - 0.05
          && $new_wns >= min($wns, $margin) && $new_short >= $short - 0.05} {
        lassign [list $new_wns $new_short $new_hold $new_hold_short] wns short hold hold_short
        lappend swapped [list $name [$original getName] [$other getName]]
        incr kept
      } else {
        $leaf swapMaster $original
      }
    }
    incr leaves_swapped $kept
    puts [format "hold leaf pass %d: %d of %d leaves swapped, setup wns %.1f ps short %.1f ps, hold wns %.1f ps short %.1f ps" \
      $pass $kept [dict size $trials] $wns $short $hold $hold_short]
    if {$kept == 0 || $hold_short >= 0.0} {
      break
    }
  }
}

set share [slvt_share]
if {$share >= 32.0} {
  error "eco threshold swaps: SLVT share [format %.1f $share]% reaches the 32% limit"
}

write_db $build/9_eco_vt.odb

# ----------------------------------------------------------------------------
# Extracted timing of the swapped database
# ----------------------------------------------------------------------------

set ::env(EXTRACT_DB)   $build/9_eco_vt.odb
set ::env(EXTRACT_SPEF) $eco_dir/9_eco_vt.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss tt ff} {
  read_spef -corner $corner $eco_dir/9_eco_vt.spef
}

set summary [open $reports/eco_vt_summary.txt w]
puts $summary [format "before  setup wns %8.1f short %10.1f   hold wns %8.1f short %10.1f" {*}$first]
puts $summary [format "after   setup wns %8.1f short %10.1f   hold wns %8.1f short %10.1f" $wns $short $hold $hold_short]
puts $summary [format "cells swapped %d (%d clock leaves), SLVT share %.1f%%" [llength $swapped] $leaves_swapped $share]

set missed {}
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  foreach corner {ss tt ff} {
    set setup [sta::worst_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    puts $summary [format "vt     %-5s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
      $mode $corner $setup [sta::total_negative_slack -scene $corner -max] \
      $hold [sta::total_negative_slack -scene $corner -min]]
    if {$corner eq "ss" && $setup < $final_margin} {
      lappend missed [format "setup %s %s %.1f ps" $mode $corner $setup]
    }
    if {$corner ne "tt" && $hold < $final_margin} {
      lappend missed [format "hold %s %s %.1f ps" $mode $corner $hold]
    }
  }
}
set_case_analysis 0 [get_ports scan_en]

tee -quiet -variable slew_report "report_check_types -max_slew -scenes ff -digits 1"
if {![regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $slew_report -> pin limit slew]} {
  error "eco threshold swaps: no slew check at FF"
}
puts $summary [format "vt     slew at FF %.1f ps (limit %.1f) at %s" $slew $limit $pin]

set clock_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  tee -quiet -variable line "report_slews -scenes tt $pin"
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line -> rise fall]} {
    error "eco threshold swaps: no slew at [get_full_name $pin]"
  }
  if {max($rise, $fall) > $clock_slew} {
    set clock_slew [expr {max($rise, $fall)}]
    set clock_pin [get_full_name $pin]
  }
}
puts $summary [format "vt     clock pin slew at TT %.1f ps at %s" $clock_slew $clock_pin]
foreach row $swapped {
  puts $summary [format "%-50s %-26s %s" {*}$row]
}
close $summary
puts [exec head -n 18 $reports/eco_vt_summary.txt]

# A margin that the swaps cannot reach is written down and left to the
# own margin check of the sign-off run, which then fails; the layout is
# still finished, so that sign-off gives every other figure.
if {[llength $missed]} {
  puts "eco threshold swaps: under the $final_margin ps margin: [join $missed {, }]"
} else {
  puts "eco threshold swaps: every margin met"
}
