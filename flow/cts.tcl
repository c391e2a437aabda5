# ============================================================================
# cts.tcl : clock trees, timing repair at SS and FF
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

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

read_db $build/6_1_stitch.odb
set block [ord::get_db_block]
set_kit_rc
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc timing_summary {handle label} {
  foreach corner {ss ff} {
    puts $handle [format "%-12s %-3s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" \
      $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  flush $handle
}

set summary [open $reports/cts_summary.txt w]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, more than any routing
# layer has. The trunks run on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Each clock gate of synthesis serves up to 570 flops spread over 60 um or
# more, and the tree builder balanced those branches against the ungated
# ones only to within 70 ps. Every register cluster of about 20 flops gets
# its own leaf driver instead: a clone of its clock gate, or a buffer for
# ungated registers and each SRAM. The tree is then built over the leaf
# drivers alone, which all load alike.
set leaf_size        20
set leaf_gate        [[ord::get_db] findMaster ICGx4_ASAP7_75t_$primary]
set leaf_buffer      [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary]
set sram_leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$primary]
set dbu              [$block getDbUnitsPerMicron]

# Clusters of pins by place, as {{x y} pins} pairs, by k-means seeded along x
proc cluster_pins {pins count} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $points [expr {int(($i + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best end+1 $point
    }
    set centres {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }
  set clusters {}
  foreach group $groups centre $centres {
    if {[llength $group]} {
      set cluster_pins {}
      foreach point $group {
        lappend cluster_pins [lindex $point 2]
      }
      lappend clusters [list $centre $cluster_pins]
    }
  }
  return $clusters
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Gated registers: the first cluster keeps the gate, the others get clones
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set count [expr {max(1, int(ceil([llength $loads] / double($leaf_size))))}]
  set index 0
  foreach cluster [cluster_pins $loads $count] {
    lassign $cluster centre pins
    lassign $centre x y
    if {$index == 0} {
      $gate swapMaster $leaf_gate
      place_at $gate $x $y
    } else {
      set clone [odb::dbInst_create $block $leaf_gate "[$gate getName]_leaf$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      place_at $clone $x $y
      incr clones
    }
    incr index
  }
}

# Ungated registers and SRAMs: leaf buffers on the clock ports' nets
set leaves 0
set clock_nets {}
foreach port {core_clk fab_clk} {
  set root [[$block findBTerm $port] getNet]
  lappend clock_nets [$root getName]
  set registers {}
  set srams {}
  foreach pin [$root getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {$master eq $sram_master} {
      lappend srams $pin
    } elseif {![string match ICG* $master]} {
      lappend registers $pin
    }
  }

  set count [expr {max(1, int(ceil([llength $registers] / double($leaf_size))))}]
  set index 0
  foreach cluster [cluster_pins $registers $count] {
    lassign $cluster centre pins
    lassign $centre x y
    set buffer [odb::dbInst_create $block $leaf_buffer "${port}_leaf_buffer$index"]
    set net [odb::dbNet_create $block "${port}_leaf$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    place_at $buffer $x $y
    incr index
    incr leaves
  }

  # An SRAM clock pin loads as much as fifty flops. Its buffer stands
  # beside the pin on the side nearer the pin.
  foreach pin $srams {
    set sram [$pin getInst]
    set buffer [odb::dbInst_create $block $sram_leaf_buffer "[$sram getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$sram getName]_clock_leaf"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net

    lassign [$pin getAvgXY] found x y
    set outline [$sram getBBox]
    set step [expr {round(2.0 * $dbu)}]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
      set buffer_x [expr {[$outline xMin] - $step - [$sram_leaf_buffer getWidth]}]
    } else {
      set buffer_x [expr {[$outline xMax] + $step}]
    }
    place_at $buffer $buffer_x $y
    incr leaves
  }
}
puts "clock leaves: [llength $gates] gates, $clones clones, $leaves buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Only the clock ports' nets get a tree, since every leaf net already has
# its driver beside its loads. BUFx12 keeps the slew low over the core.
set tree_buffer BUFx12_ASAP7_75t_$primary
set start [clock seconds]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffer -root_buf $tree_buffer \
  -apply_ndr none -repair_clock_nets
repair_clock_inverters
detailed_placement
puts "tree built in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_cts -out_file $reports/cts_tree.txt
timing_summary $summary tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set before_setup [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -max_passes 10
set before_hold [llength [$block getInsts]]
timing_summary $summary setup

# The margin covers the few picoseconds by which hold reads worse in the
# flat timing of the SoC and with extracted parasitics at FF.
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
set after_hold [llength [$block getInsts]]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
timing_summary $summary hold

puts $summary "setup repair cells added  [expr {$before_hold - $before_setup}]"
puts $summary "hold buffers added        [expr {$after_hold - $before_hold}]"

# ----------------------------------------------------------------------------
# Clock wire rule
# ----------------------------------------------------------------------------

# Double width and spacing above M3 halve the resistance and coupling of
# the tree. Pin access on M1 to M3 keeps the default rule.
create_ndr -name clock_double \
  -width   {M1:M3 *1 M4:M9 *2} \
  -spacing {M1:M3 *1 M4:M9 *2}
assign_ndr -ndr clock_double -all_clocks

write_db $build/7_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Functional mode as the SDC gives it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
timing_summary $summary functional
close $summary

foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.txt
  report_clock_skew -setup -scenes $corner -digits 1 >> $reports/cts_latency_$corner.txt
  report_clock_skew -hold -scenes $corner -digits 1 >> $reports/cts_latency_$corner.txt
}
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/cts_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/cts_paths_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

puts [exec cat $reports/cts_summary.txt]
puts [exec cat $reports/cts_latency_ss.txt]
puts [exec cat $reports/cts_latency_ff.txt]
