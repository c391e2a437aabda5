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
# drivers alone, which all load alike. Clusters of 20 left 309 clock pins
# over the 60 ps slew limit at TT in run F1, so they hold 16, and none more
# than 18.
set leaf_size        16
set leaf_max         18

# A leaf's wire is estimated as the spanning tree over its flops and its
# driver at their centre. Its routed wire runs on M2 and M3, which placement
# estimates do not see. In run R1 the ICGx5 leaves with more than 60 um of
# it reached 57.8 ps clock pin slew at TT after route, and the shorter ones
# at most 46 ps.
set leaf_wire_max    60.0
set wire_halvings    0

# The spanning tree bounds a leaf's load, not the series wire to its
# farthest sink, and leaf nets route on M1 to M3. In run F14 the leaf of
# line_swap/_3620_ (16 flops, 54 um of spanning tree) held two groups
# 22 um apart with sinks up to 30.5 um from its centre; global route took
# it round a detour on M2 and M3, and its farthest clock pin reached
# 72.7 ps at TT there, 67.2 ps at TT and 78.5 ps at SS after route. Of the
# 1,071 leaves of that run, 4 reach beyond 24 um from their centre (3 beyond
# 28 um), and every other leaf with more than 45 ps at global route lies
# within 17 um. A leaf reaching beyond leaf_radius_max is halved too.
set leaf_radius_max  24.0
set radius_halvings  0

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
  foreach group $groups {
    foreach part [split_group $group] {
      set sum_x 0
      set sum_y 0
      set cluster_pins {}
      foreach point $part {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        lappend cluster_pins [lindex $point 2]
      }
      set size [llength $part]
      lappend clusters [list [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]] $cluster_pins]
    }
  }
  return $clusters
}

# Manhattan spanning tree over the points and their centre, in um
proc leaf_wire {group} {
  global dbu
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set nodes [list [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]]
  foreach x $xs y $ys {
    lappend nodes [list $x $y]
  }
  set count    [llength $nodes]
  set distance [lreplace [lrepeat $count -1] 0 0 0]
  set joined   [lrepeat $count 0]
  set total    0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      set reach [lindex $distance $i]
      if {![lindex $joined $i] && $reach >= 0 && ($next < 0 || $reach < [lindex $distance $next])} {
        set next $i
      }
    }
    lset joined $next 1
    set total [expr {$total + [lindex $distance $next]}]
    lassign [lindex $nodes $next] x y
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $joined $i]} {
        continue
      }
      lassign [lindex $nodes $i] other_x other_y
      set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {[lindex $distance $i] < 0 || $length < [lindex $distance $i]} {
        lset distance $i $length
      }
    }
  }
  return [expr {$total / $dbu}]
}

# Farthest Manhattan distance from the points' centre, in um
proc leaf_radius {group} {
  global dbu
  set xs [lmap point $group {lindex $point 0}]
  set ys [lmap point $group {lindex $point 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set radius 0.0
  foreach x $xs y $ys {
    set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return [expr {$radius / $dbu}]
}

# K-means leaves some clusters far above the leaf size (26 flops in run F4,
# whose leaves then broke the 60 ps clock pin slew at TT and were the
# latest of the tree). A group above leaf_max flops, leaf_wire_max of wire
# or leaf_radius_max of reach is halved across its longer side until every
# part fits.
proc split_group {group} {
  global leaf_max leaf_wire_max wire_halvings leaf_radius_max radius_halvings
  if {[llength $group] == 0} {
    return {}
  }
  if {[llength $group] <= $leaf_max} {
    if {[leaf_wire $group] > $leaf_wire_max} {
      incr wire_halvings
    } elseif {[leaf_radius $group] > $leaf_radius_max} {
      incr radius_halvings
    } else {
      return [list $group]
    }
  }
  set xs [lsort -real [lmap point $group {lindex $point 0}]]
  set ys [lsort -real [lmap point $group {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_group [lrange $sorted $half end]]]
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
puts "clock leaves: [llength $gates] gates, $clones clones, $leaves buffers, $wire_halvings halved for wire, $radius_halvings for reach"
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

# ----------------------------------------------------------------------------
# Leaf balance
# ----------------------------------------------------------------------------

# The tree builder spreads the leaf drivers' inputs by about 40 ps, and the
# drivers add 30 to 70 ps by kind and load. Each driver is sized to bring
# the mean SS arrival at its sinks nearest the median of all leaves. Late
# leaves get a stronger driver rather than early ones a delay, because
# delay added below the shared tree is not taken back by path pessimism
# removal (run C2).
#
# A driver is made weaker only while its sinks stay under leaf_slew_max at
# SS, and a driver left over it goes up in size. In run R1 the short leaves
# above 60 ps here ended at up to 55.8 ps at TT after route, and those under
# it at 46.7 ps at most.
set leaf_slew_max 60.0
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc leaf_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return ICG
  }
  if {[regexp {_leaf_buffer[0-9]+$|_clock_buffer$} [$inst getName]]} {
    return BUF
  }
  return {}
}

proc leaf_sinks {inst} {
  set output [expr {[leaf_kind $inst] eq "ICG" ? "GCLK" : "Y"}]
  set pins {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock port that a leaf driver hangs from, found through the tree's buffers
proc leaf_clock {inst} {
  set input [expr {[leaf_kind $inst] eq "ICG" ? "CLK" : "A"}]
  set net [[$inst findITerm $input] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "[$inst getName]: no clock port above it"
}

set leaves {}
set leaf_clocks {}
foreach inst [$block getInsts] {
  if {[leaf_kind $inst] ne ""} {
    dict set leaves $inst [leaf_sinks $inst]
    dict set leaf_clocks $inst [leaf_clock $inst]
  }
}

proc leaf_spread {label} {
  global leaves leaf_clocks
  foreach clock {core_clk fab_clk} {
    set times {}
    dict for {inst pins} $leaves {
      if {[dict get $leaf_clocks $inst] eq $clock} {
        lappend times [leaf_arrival $pins]
      }
    }
    set times [lsort -real $times]
    set count [llength $times]
    puts [format "%s %s: %d leaves, mean sink arrival %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps" \
      $label $clock $count [lindex $times 0] [lindex $times end] \
      [lindex $times [expr {$count / 20}]] [lindex $times [expr {$count - 1 - $count / 20}]]]
  }
}

set balance_start [clock seconds]
leaf_spread "leaf balance before"
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals {}
  set by_clock {}
  dict for {inst pins} $leaves {
    set arrival [leaf_arrival $pins]
    dict set arrivals $inst $arrival
    dict lappend by_clock [dict get $leaf_clocks $inst] $arrival
  }
  set targets {}
  dict for {clock times} $by_clock {
    set times [lsort -real $times]
    dict set targets $clock [lindex $times [expr {[llength $times] / 2}]]
  }

  set resized 0
  dict for {inst pins} $leaves {
    set arrival [dict get $arrivals $inst]
    set target  [dict get $targets [dict get $leaf_clocks $inst]]
    if {abs($arrival - $target) < 4.0} {
      continue
    }
    set original [$inst getMaster]
    set best     $original
    set best_gap [expr {abs($arrival - $target)}]
    set ladder   [dict get $ladders [leaf_kind $inst]]
    set position [lsearch -glob $ladder "[lindex [split [$original getName] _] 0]"]
    set step     [expr {$arrival > $target ? 1 : -1}]
    foreach index [list [expr {$position + $step}]] {
      if {$position < 0 || $index < 0 || $index >= [llength $ladder]} {
        continue
      }
      set master [[ord::get_db] findMaster [lindex $ladder $index]_ASAP7_75t_$primary]
      $inst swapMaster $master
      set gap [expr {abs([leaf_arrival $pins] - $target)}]
      if {$gap < $best_gap - 1.0 && ($step > 0 || [leaf_slew $pins] <= $leaf_slew_max)} {
        set best     $master
        set best_gap $gap
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      incr resized
    }
  }
  puts "leaf balance pass $pass: $resized drivers resized"
  if {$resized == 0} {
    break
  }
}
leaf_spread "leaf balance after [expr {[clock seconds] - $balance_start}] s"

# Drivers over the slew bound
set strengthened 0
set worst_slew 0.0
set worst_leaf {}
dict for {inst pins} $leaves {
  set ladder [dict get $ladders [leaf_kind $inst]]
  while {[set slew [leaf_slew $pins]] > $leaf_slew_max} {
    set position [lsearch -glob $ladder "[lindex [split [[$inst getMaster] getName] _] 0]"]
    if {$position < 0 || $position + 1 >= [llength $ladder]} {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + 1}]]_ASAP7_75t_$primary]
    incr strengthened
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_leaf [$inst getName]
  }
}
puts [format "leaf slew: %d steps up, worst sink slew at SS %.1f ps under %s" $strengthened $worst_slew $worst_leaf]
leaf_spread "leaf slew bound"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Chain order by leaf
# ----------------------------------------------------------------------------

# Each chain keeps its flops but visits them leaf by leaf, so that most
# scan hops join two flops of one leaf driver and need no hold buffer.
# Leaves are taken from late to early in steps of 10 ps, and by place
# within a step, so that a hop between leaves rarely ends on a later clock.
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$flop getName]: no driver on its clock net"
}

proc flop_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_file [open $build/scan_chains.txt]
gets $chain_file
set chains {}
while {[gets $chain_file line] >= 0} {
  if {![regexp {^\s*(\d+)\s+\d+\s+\d+\s+(\S+)\s*$} $line -> chain name]} {
    error "scan_chains.txt: unparsed line: $line"
  }
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "scan chain $chain: $name not found"
  }
  dict lappend chains $chain $flop
}
close $chain_file

set leaf_arrivals {}
dict for {inst pins} $leaves {
  dict set leaf_arrivals $inst [leaf_arrival $pins]
}

# Buffers that only fed scan inputs lose their loads and are removed
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set row  [expr {round(0.27 * $dbu)}]
set band [expr {8 * $row}]

# Every input pin but the scan inputs and the scan output buffers must keep
# its net, which is checked after the new order is stitched.
proc functional_inputs {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set scan_port_buffer [string match scan_out_*_port_buffer [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || $scan_port_buffer} {
        continue
      }
      set net [$iterm getNet]
      dict set nets [$iterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $nets
}
set functional_before [functional_inputs $block]

set order_file [open $build/scan_order.txt w]
puts $order_file [format "%-6s %-6s %-9s %s" chain order inverted instance]
set hops_inside 0
set hops_between 0
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set source [[[lindex $flops 0] findITerm SI] getNet]
  # Only the port buffer moves to the new last flop. A buffer that repair
  # put between the old last flop and the port can drive functional loads
  # as well, so it stays where it is.
  set tail [$block findInst scan_out_${chain}_port_buffer]
  if {$tail eq "NULL"} {
    error "scan_out\[$chain\]: no port buffer"
  }
  set port [$tail findITerm A]

  # Group by leaf, order the groups, and order each group along a serpentine
  set groups {}
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    lassign [flop_centre [lindex $members 0]] x y
    if {[dict exists $leaf_arrivals $leaf]} {
      set arrival [dict get $leaf_arrivals $leaf]
    } else {
      set arrival [leaf_arrival [get_pins "[[lindex $members 0] getName]/CLK"]]
    }
    set step [expr {-int(floor($arrival / 10.0))}]
    lappend keyed [list $step [expr {$y / $band}] $x $members]
  }
  set new_order {}
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    set members {}
    foreach flop [lindex $group 3] {
      lassign [flop_centre $flop] x y
      lappend members [list [expr {$y / $row}] [expr {($y / $row) % 2 ? -$x : $x}] $flop]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
      lappend new_order [lindex $member 2]
    }
  }

  # A synchronizer's first stage stays right ahead of its second stage
  set by_name {}
  foreach flop $new_order {
    dict set by_name [$flop getName] $flop
  }
  set placed {}
  set final_order {}
  foreach flop $new_order {
    set name [$flop getName]
    if {[dict exists $placed $name]} {
      continue
    }
    if {[regexp {^(.*\.bit_sync\\\[[0-9]+\\\])\.second$} $name -> prefix] && [dict exists $by_name $prefix.first]} {
      set first [dict get $by_name $prefix.first]
      if {![dict exists $placed [$first getName]]} {
        lappend final_order $first
        dict set placed [$first getName] 1
      }
    }
    lappend final_order $flop
    dict set placed $name 1
    if {[regexp {^(.*\.bit_sync\\\[[0-9]+\\\])\.first$} $name -> prefix] && [dict exists $by_name $prefix.second]} {
      set second [dict get $by_name $prefix.second]
      lappend final_order $second
      dict set placed [$second getName] 1
    }
  }
  if {[llength $final_order] != [llength $flops]} {
    error "scan chain $chain: [llength $final_order] flops ordered of [llength $flops]"
  }

  # Restitch
  set old_nets [list [$port getNet]]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  $port disconnect
  set previous_leaf {}
  set index 0
  foreach flop $final_order {
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_order${chain}_$index]
      $output connect $source
    }
    set leaf [leaf_of $flop]
    if {$index > 0} {
      if {$leaf eq $previous_leaf} {
        incr hops_inside
      } else {
        incr hops_between
      }
    }
    set previous_leaf $leaf
    puts $order_file [format "%-6d %-6d %-9d %s" $chain $index [expr {$index % 2}] [$flop getName]]
    incr index
  }
  $port connect $source
  foreach net [lsort -unique $old_nets] {
    drop_unloaded $net
  }
}
close $order_file
puts "scan order: $hops_inside hops inside a leaf, $hops_between between leaves"
set functional_after [functional_inputs $block]
set moved {}
dict for {pin net} $functional_before {
  if {[dict exists $functional_after $pin] && [dict get $functional_after $pin] ne $net} {
    lappend moved $pin
  }
}
if {[llength $moved]} {
  error "scan order: [llength $moved] functional inputs changed net, first [lindex $moved 0]"
}
detailed_placement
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

# optimize_mirroring varies with the process's memory layout, so only detailed_placement is run.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary $summary hold

puts $summary "setup repair cells added  [expr {$before_hold - $before_setup}]"
puts $summary "hold buffers added        [expr {$after_hold - $before_hold}]"

# ----------------------------------------------------------------------------
# Clock wire rule
# ----------------------------------------------------------------------------

# Double spacing above M3 lowers the coupling of the tree. The width stays
# at the minimum, because the deck allows only odd multiples of the minimum
# width on M4 and M5 (M4.W.3, M5.W.3), and double-width wires left Rect
# Only and bend errors at the via stacks of every tree net in run F1.
create_ndr -name clock_spacing \
  -spacing {M1:M3 *1 M4:M9 *2}
assign_ndr -ndr clock_spacing -all_clocks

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
