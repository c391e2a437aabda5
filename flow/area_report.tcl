# ============================================================================
# area_report.tcl : standard-cell area by unit and cell class
# ============================================================================

source flow/platform.tcl

set stage  $::env(AREA_STAGE)
set input  $::env(AREA_INPUT)
set report $::env(AREA_REPORT)

if {![file isfile $input] || [file size $input] == 0} {
  error "area report: missing or empty input $input"
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The netlist is linked flat from LEF alone, which gives the instance names
# of the placed database (predict/_123_, predict/g_lane\[3\].u_lane...).
# Footprints are all that is read, so the missing Liberty is not reported.
if {$stage eq "synth"} {
  suppress_message ORD 2011
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_verilog $input
  link_design ipr
} elseif {$stage eq "place"} {
  read_db $input
} else {
  error "area report: unknown stage $stage"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set cell [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  switch -regexp -- $cell {
    {^DFF}                          { return flop }
    {^SDF}                          { return scan_flop }
    {^ICG}                          { return clock_gate }
    {^TIE(HI|LO)}                   { return tie }
    {^TAPCELL}                      { return tap }
    {^(FILLER|DECAP)}               { return fill }
    {^(BUF|INV|HB|CKINV)}           { return buffer }
    {^(N?AND[0-9]|N?OR[0-9]|XN?OR2|MAJI?x|FAx|HAx|AOI?[0-9]|OAI?[0-9]|A2O1A1|O2A1O1)} { return logic }
  }
  error "area report: cannot classify [$inst getName] ($cell)"
}

# The kit has no multiplexer cell. A select maps to an and-or cell with two
# or more product terms of two or more inputs (AO22, AO221, AO32, OAI22).
proc is_select {inst} {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(AO|OA)I?([0-9]+)x} $cell -> family terms]} {
    return 0
  }
  set wide 0
  foreach size [split $terms ""] {
    if {$size >= 2} {
      incr wide
    }
  }
  return [expr {$wide >= 2}]
}

proc sinks {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend found [$sink getInst]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found port
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------

set lanes 8
set common_bit [expr {1 << $lanes}]

proc lane_of {name} {
  if {[regexp {^predict/g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return ""
}

proc named_unit {name} {
  if {[regexp {^(core_reset|fab_reset)\.} $name]} {
    return reset_sync
  }
  if {[regexp {^(sched|ref_build|predict|recon|nbr_mem|line_swap)/} $name -> unit]} {
    return $unit
  }
  return top
}

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------

# Walk from the synchronizer flops through buffers and inverters. The scan
# bypass gates at the top belong to the synchronizer. A logic cell inside a
# unit with an input on the walk is a reset gate.
array set in_sync {}
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^(core_reset|fab_reset)\.} [$inst getName]]} {
    set in_sync($inst) 1
    lappend frontier $inst
  }
}
if {[llength $frontier] == 0} {
  error "area report: no reset synchronizer cells in $input"
}

array set reset_gate {}
array set walked {}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach sink [sinks $inst] {
      if {$sink eq "port" || [info exists walked($sink)] || [info exists in_sync($sink)]} {
        continue
      }
      set walked($sink) 1
      set sink_kind [kind $sink]
      if {$sink_kind eq "buffer"} {
        lappend next $sink
      } elseif {$sink_kind eq "logic" && [named_unit [$sink getName]] eq "top"} {
        set in_sync($sink) 1
        lappend next $sink
      } elseif {$sink_kind eq "logic"} {
        set reset_gate($sink) 1
      }
    }
  }
  set frontier $next
}

# ----------------------------------------------------------------------------
# Lanes of anonymous predictor cells
# ----------------------------------------------------------------------------

# Lane mask of the registers, SRAM pins and ports that a cell output reaches
# through logic. Clock gates pass their flops' lanes back to their enables.
array set cone {}

proc cone_lanes {inst} {
  global cone common_bit
  if {[info exists cone($inst)]} {
    if {$cone($inst) < 0} {
      error "area report: combinational loop through [$inst getName]"
    }
    return $cone($inst)
  }
  set cone($inst) -1
  set mask 0
  foreach sink [sinks $inst] {
    if {$sink eq "port"} {
      set mask [expr {$mask | $common_bit}]
    } elseif {[kind $sink] in {flop scan_flop macro}} {
      set lane [lane_of [$sink getName]]
      set mask [expr {$mask | ($lane eq "" ? $common_bit : 1 << $lane)}]
    } else {
      set mask [expr {$mask | [cone_lanes $sink]}]
    }
  }
  set cone($inst) $mask
  return $mask
}

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

# The clock network takes the tree builder's buffers and dummy loads, the
# leaf and SRAM clock buffers of cts.tcl, and any other buffer or inverter
# that drives a clock net. Hold repair buffers keep the resizer's names (hold<N>) under
# whichever unit they were inserted in.
set clock_buffer_names {(^|/)(clkbuf_|clkload[0-9]+$)|_leaf_buffer[0-9]+$|_clock_buffer$|_split$}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc unit_of {inst} {
  global in_sync lanes clock_buffer_names
  set class [kind $inst]
  set name  [$inst getName]
  if {$class in {tap fill}} {
    return $class
  }
  if {$class eq "clock_gate"} {
    return clock_gates
  }
  if {$class eq "buffer"} {
    if {[regexp $clock_buffer_names $name] || [drives_clock $inst]} {
      return clock_tree
    }
    if {[regexp {(^|/)hold[0-9]+$} $name]} {
      return hold
    }
  }
  if {[info exists in_sync($inst)]} {
    return reset_sync
  }
  set unit [named_unit $name]
  if {$unit ne "predict"} {
    return $unit
  }
  set lane [lane_of $name]
  if {$lane eq "" && $class ni {flop scan_flop}} {
    set mask [cone_lanes $inst]
    for {set k 0} {$k < $lanes} {incr k} {
      if {$mask == (1 << $k)} {
        set lane $k
      }
    }
  }
  return [expr {$lane eq "" ? "predict_common" : "lane$lane"}]
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

set units {sched ref_build lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7
           predict_common recon nbr_mem line_swap reset_sync clock_tree clock_gates
           hold tap fill top}
set classes {flop scan_flop reset_gate select logic clock_gate buffer tie tap fill}

array set area {}
array set count {}
foreach unit $units {
  foreach class $classes {
    set area($unit,$class) 0.0
    set count($unit,$class) 0
  }
}
set macro_count      0
set macro_area       0.0
set lane_reach_count 0
set lane_reach_area  0.0
set clock_net_only   0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set class [kind $inst]
  if {$class eq "macro"} {
    incr macro_count
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {$class eq "logic"} {
    if {[info exists reset_gate($inst)]} {
      set class reset_gate
    } elseif {[is_select $inst]} {
      set class select
    }
  }
  set unit [unit_of $inst]
  if {$unit eq "predict_common" && [info exists cone($inst)] && ($cone($inst) & ($common_bit - 1)) != 0} {
    set lane_reach_area [expr {$lane_reach_area + $size}]
    incr lane_reach_count
  }
  if {$unit eq "clock_tree" && ![regexp $clock_buffer_names [$inst getName]]} {
    incr clock_net_only
  }
  set area($unit,$class) [expr {$area($unit,$class) + $size}]
  incr count($unit,$class)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

array set unit_title {
  sched          {stream scheduler (sched/)}
  ref_build      {reference builder (ref_build/)}
  predict_common {predictor, common rest}
  recon          {reconstruction (recon/)}
  nbr_mem        {neighbor memory (nbr_mem/)}
  line_swap      {line swap (line_swap/)}
  reset_sync     {reset synchronizers}
  clock_tree     {clock tree buffers and inverters}
  clock_gates    {clock gates (ICG*)}
  hold           {hold buffers (hold<N>)}
  tap            {taps (TAPCELL*)}
  fill           {fill and decaps (FILLER*, DECAP*)}
  top            {rest of the top}
}
for {set k 0} {$k < $lanes} {incr k} {
  set unit_title(lane$k) "predictor, g_lane\[$k\]"
}
array set class_title {
  flop       {flops (DFF*)}
  scan_flop  {scan flops (SDF*)}
  reset_gate {reset gates}
  select     {multiplexers (and-or selects)}
  logic      {other logic}
  clock_gate {clock gates (ICG*)}
  buffer     {buffers and inverters}
  tie        {tie cells}
  tap        {taps (TAPCELL*)}
  fill       {fill and decaps (FILLER*, DECAP*)}
}

proc row_sum {array_name unit} {
  upvar #0 $array_name values
  global classes
  set sum 0
  foreach class $classes {
    set sum [expr {$sum + $values($unit,$class)}]
  }
  return $sum
}

proc column_sum {array_name class} {
  upvar #0 $array_name values
  global units
  set sum 0
  foreach unit $units {
    set sum [expr {$sum + $values($unit,$class)}]
  }
  return $sum
}

set total_area 0.0
set total_count 0
foreach unit $units {
  set total_area  [expr {$total_area + [row_sum area $unit]}]
  set total_count [expr {$total_count + [row_sum count $unit]}]
}
set line [string repeat - 78]

set out [open $report w]
puts $out "Area report, $stage stage, $input"
puts $out "Lane rule: an anonymous cell under predict/ is in lane k when every register, SRAM pin or port that its output reaches through logic is in g_lane\[k\], else in the common rest"
puts $out "Reset gate rule: a logic cell of a unit with an input on a net that a reset synchronizer drives through buffers and inverters alone"
puts $out "Multiplexer rule: AO, OA, AOI and OAI cells with two or more product terms of two or more inputs"
puts $out "Clock tree rule: buffers and inverters named clkbuf_*, clkload<N>, *_leaf_buffer<N>, *_clock_buffer or *_split, and any other that drives a clock net"
puts $out "Clock gates, hold buffers (hold<N>), taps and fill are counted in rows of their own, wherever they stand in the hierarchy"
puts $out "Areas are LEF footprints in um2. The [format %d $macro_count] SRAM macros ([format %.1f $macro_area] um2) are not in the totals."
if {$stage eq "place"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts $out [format "Core %.1f um2, filled to %.1f%% by the cells and macros." $core_area \
    [expr {100.0 * ($total_area + $macro_area) / $core_area}]]
}
puts $out ""

puts $out $line
puts $out "By unit"
puts $out $line
puts $out [format "%-44s %8s %11s %7s" unit cells "area um2" share]
foreach unit $units {
  set unit_area [row_sum area $unit]
  puts $out [format "%-44s %8d %11.1f %6.1f%%" $unit_title($unit) [row_sum count $unit] $unit_area \
    [expr {100.0 * $unit_area / $total_area}]]
}
puts $out [format "%-44s %8d %11.1f %6.1f%%" total $total_count $total_area 100.0]
puts $out [format "Of the common rest, %d cells (%.1f um2) reach the registers of at least one lane." \
  $lane_reach_count $lane_reach_area]
puts $out "$clock_net_only cells of the clock tree are found by their clock net alone. The power table, which sees names only, counts them in their units."
puts $out ""

puts $out $line
puts $out "By cell class"
puts $out $line
puts $out [format "%-44s %8s %11s %7s" class cells "area um2" share]
foreach class $classes {
  set class_area [column_sum area $class]
  puts $out [format "%-44s %8d %11.1f %6.1f%%" $class_title($class) [column_sum count $class] $class_area \
    [expr {100.0 * $class_area / $total_area}]]
}
puts $out [format "%-44s %8d %11.1f %6.1f%%" total $total_count $total_area 100.0]
puts $out ""

puts $out $line
puts $out "Area by unit and class (um2)"
puts $out $line
set header [format "%-16s" unit]
foreach title {flop scan reset mux logic icg buf tie tap fill total} {
  append header [format " %8s" $title]
}
puts $out $header
foreach unit $units {
  set row [format "%-16s" $unit]
  foreach class $classes {
    append row [format " %8.1f" $area($unit,$class)]
  }
  puts $out "$row [format %8.1f [row_sum area $unit]]"
}
set row [format "%-16s" total]
foreach class $classes {
  append row [format " %8.1f" [column_sum area $class]]
}
puts $out "$row [format %8.1f $total_area]"
close $out

puts "area report: $report, [format %.1f $total_area] um2 in $total_count cells"
