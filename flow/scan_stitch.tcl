# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/platform.tcl
source flow/settings.tcl
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

load_views ss
read_db $build/6_detail.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------

set domains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
  fab_clk  {18 19}
}
set chain_limit 740

# Serpentine bands of eight rows inside each half of a chain's strip
set band_um 2.16

# ----------------------------------------------------------------------------
# Scan flops of each clock
# ----------------------------------------------------------------------------

# Follows the clock net through clock gates and single-input cells to the
# scan flops' clock pins. The reset synchronizers and SRAMs end the walk.
proc clock_flops {block port} {
  set flops {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}

# ----------------------------------------------------------------------------
# Units in placement
# ----------------------------------------------------------------------------

# A synchronizer's first stage travels with its second stage as one unit,
# first stage ahead. Its output then feeds only the second stage (on D and
# SI), and no chain ends on it, which the crossing check needs.
proc domain_units {flops} {
  set by_name {}
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^(.*\.bit_sync\\\[[0-9]+\\\])\.second$} $name -> prefix]} {
      if {![dict exists $by_name $prefix.first]} {
        error "$name has no first stage on the same clock"
      }
      continue
    }
    set members [list $flop]
    if {[regexp {^(.*\.bit_sync\\\[[0-9]+\\\])\.first$} $name -> prefix]} {
      if {![dict exists $by_name $prefix.second]} {
        error "$name has no second stage on the same clock"
      }
      lappend members [dict get $by_name $prefix.second]
    }
    lappend units [concat [centre $flop] [list $members]]
  }
  return $units
}

# Bands of band_um run in y, and the x direction turns at every band
proc serpentine {units northward} {
  global band_um
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band  [expr {int(floor($y / $band_um))}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {!$northward} {
      set band  [expr {-$band}]
      set along [expr {-$along}]
    }
    lappend keyed [list $band $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each domain is cut west to east into strips of equal flop count, one a
# chain. A chain runs north through the western half of its strip and back
# south through the eastern half, so both ends lie near the south edge
# where the scan pins are.
set chains {}
set found 0
foreach {clock chain_ids} $domains {
  set flops [clock_flops $block $clock]
  incr found [llength $flops]
  set units [lsort -real -index 0 [domain_units $flops]]
  set total [unit_count $units]
  set count [llength $chain_ids]
  if {$total > $count * $chain_limit} {
    error "$clock: $total flops do not fit $count chains of $chain_limit"
  }

  set start 0
  set done  0
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {round(($index + 1) * double($total) / $count)}]
    set strip {}
    while {$start < [llength $units] && ($done < $target || $index == $count - 1)} {
      set unit [lindex $units $start]
      lappend strip $unit
      incr done [llength [lindex $unit 2]]
      incr start
    }

    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach {part northward} [list [lrange $strip 0 [expr {$half - 1}]] 1 [lrange $strip $half end] 0] {
      foreach unit [serpentine $part $northward] {
        lappend order {*}[lindex $unit 2]
      }
    }
    if {[llength $order] > $chain_limit} {
      error "chain [lindex $chain_ids $index] holds [llength $order] flops"
    }
    dict set chains [lindex $chain_ids $index] [dict create clock $clock flops $order]
  }
}

if {$found != $all_scan} {
  error "[expr {$all_scan - $found}] of $all_scan scan flops are on neither clock"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The port buffer of each scan_out is kept, and the tie cell that the RTL's
# constant left in front of it is removed.
proc tie_net {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return $net
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "$port is not tied low through at most one buffer"
}

foreach chain [lsort -integer [dict keys $chains]] {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order  0
  foreach flop [dict get $chains $chain flops] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain${chain}_$order]
      $output connect $source
    }
    incr order
  }

  set tied [tie_net $block "scan_out\[$chain\]"]
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$tied getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$tied getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbNet_destroy $tied
}

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# Each scan port gets a buffer of its own beside its pin, like the other
# ports, since the chains reach their ports only now.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary]

proc buffer_port {block port_name master} {
  set port [$block findBTerm $port_name]
  set net  [$port getNet]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set inner  [odb::dbNet_create $block ${name}_buffered]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

foreach chain [lsort -integer [dict keys $chains]] {
  buffer_port $block "scan_in\[$chain\]" $port_buffer
  buffer_port $block "scan_out\[$chain\]" $port_buffer
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

set_kit_rc
# The functional SDC passed its checks in placement. The scan ports' own
# budgets join it here, and the checks then cover both.
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

# No optimize_mirroring: its choice among equal wire lengths follows the
# process's memory layout, so two machines part here (run RP1).
detailed_placement
check_placement -verbose

global_connect
write_db $build/6_1_stitch.odb

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# The flop at place n of a chain holds the scan_in bit inverted n times, and
# scan_out gives it inverted once per flop, because SDFHx1 has only QN.
set list_file [open $build/scan_chains.txt w]
set summary   [open $reports/scan_chains.txt w]
puts $list_file [format "%-6s %-6s %-9s %s" chain order inverted instance]
puts $summary   [format "%-6s %-9s %6s %10s %9s" chain clock flops wire_um inverted]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain flops]
  set order 0
  set wire  0.0
  set last  {}
  foreach flop $flops {
    puts $list_file [format "%-6d %-6d %-9d %s" $chain $order [expr {$order % 2}] [$flop getName]]
    set here [centre $flop]
    if {[llength $last]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
    incr order
  }
  puts $summary [format "%-6d %-9s %6d %10.1f %9d" $chain [dict get $chains $chain clock] \
    [llength $flops] $wire [expr {[llength $flops] % 2}]]
}
close $list_file
close $summary
puts [exec cat $reports/scan_chains.txt]
