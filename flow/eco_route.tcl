# ============================================================================
# eco_route.tcl : detailed route of the nets that the ECO changed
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

# A later attempt of the route reads the database that the failed one
# wrote (see below).
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set attempt_log $eco_dir/route_attempts.txt
set access_list $eco_dir/access_nets.txt
if {$attempt == 1} {
  file delete $attempt_log $access_list {*}[glob -nocomplain $eco_dir/9_eco_attempt*.odb]
  read_db $build/9_eco.odb
} else {
  read_db $eco_dir/9_eco_attempt$attempt.odb
}
set block [ord::get_db_block]
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/ipr_func.sdc
read_constraints constraints/ipr_func_scan.sdc

# ----------------------------------------------------------------------------
# Wires before the route
# ----------------------------------------------------------------------------

# A net counts as routed again when its shapes differ after the route. The
# router writes every wire back in a code of its own, so shapes are compared,
# not the code (run E5: 1,278 kept nets differed in code, 77 in shapes).
set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

proc wire_signature {wire} {
  global path_iterator wire_path path_shape
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set layer [[$shape getTechVia] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
  return [lsort -unique $shapes]
}

set access_nets {}
if {[file exists $access_list]} {
  set handle [open $access_list]
  set access_nets [lsort -unique [split [string trim [read $handle]] "\n"]]
  close $handle
}
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set signature_before([$net getName]) [wire_signature $wire]
  } elseif {[lsearch -exact $access_nets [$net getName]] < 0} {
    lappend unrouted [$net getName]
  }
}
puts "eco route: [llength $unrouted] of $signal_nets signal nets without wires"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------

# The ECO leaves the nets that it changed without wires and every other
# net routed. The router then keeps the routed nets in its first two
# iterations and routes only the open ones, and later iterations rip up
# what lies at a violation. A pin without an access point stops the router
# (DRT-1231). The wires of that pin's net are then removed as well and the
# database is written for the next attempt, which the stage runs in a new
# session (flow/flow.mk), at most three attempts in all. In run F14 a second attempt in the same session stayed
# at 761 violations from its fourth iteration to its last.
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
set route_seconds 0
set violations "not rerouted"
if {[llength $unrouted] + [llength $access_nets] == 0} {
  puts "eco route: the ECO changed no wire, the database stands as routed"
} else {
  set route_start [clock seconds]
  set failed [catch {tee -variable route_log "detailed_route -output_drc $reports/eco_route_drc.rpt \
    -or_seed 1 -drc_report_iter_step 1 -verbose 1"} message]
  set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {set count}]
  set handle [open $attempt_log a]
  chan puts $handle [format "%d %d %s" $attempt [expr {[clock seconds] - $route_start}] $counts]
  chan close $handle
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == 3} {
      error "eco route: the router stopped in attempt $attempt ($message)"
    }
    set handle [open $access_list a]
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
      }
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "eco route: no net on the pin $pin without access"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      chan puts $handle [$net getName]
      puts "eco route: pin $pin without access, wires of [$net getName] removed"
    }
    chan close $handle
    set next [expr {$attempt + 1}]
    write_db $eco_dir/9_eco_attempt$next.odb
    puts "eco route: attempt $next starts from $eco_dir/9_eco_attempt$next.odb in a new session"
    exit
  }
  set route_seconds [expr {[clock seconds] - $route_start}]
  set violations [lindex $counts end]
  if {$violations eq ""} {
    error "eco route: no violation count in the router's log"
  }
  puts "eco route: detailed route in $route_seconds s, $violations violations"
}

# Attempts of this route, with their run times and violations by iteration
set attempts {}
if {[file exists $attempt_log]} {
  set handle [open $attempt_log]
  set attempts [split [string trim [read $handle]] "\n"]
  close $handle
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

set router_nets {}
foreach name [array names signature_before] {
  set net [$block findNet $name]
  if {[lsearch -exact $access_nets $name] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [wire_signature $wire] ne $signature_before($name)} {
    lappend router_nets $name
  }
}
set changed_by_router [llength $router_nets]

# Nets routed again with the boxes of their pins in um, for the picture of
# the ECO
set dbu [$block getDbUnitsPerMicron]
set handle [open $reports/eco_route_nets.tsv w]
chan puts $handle "cause\tnet\tx0\ty0\tx1\ty1"
foreach {cause names} [list eco $unrouted access $access_nets router $router_nets] {
  foreach name $names {
    set box [[$block findNet $name] getTermBBox]
    chan puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $cause $name \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
  }
}
chan close $handle
set routed_again [expr {[llength $unrouted] + [llength $access_nets] + $changed_by_router}]
puts [format "eco route: %d of %d signal nets routed again (%d changed by the ECO, %d for pin access, %d by the router)" \
  $routed_again $signal_nets [llength $unrouted] [llength $access_nets] $changed_by_router]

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
foreach corner {ss tt ff} {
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

# Change against the legal ECO's own figures
foreach {mode value} {func 0 shift 1} {
  set_case_analysis $value [get_ports scan_en]
  set line [format "change against the ECO, %-5s" $mode]
  foreach {check scene kind} {setup ss max hold ff min} {
    set property [odb::dbDoubleProperty_find $block eco_${check}_${scene}_$mode]
    if {$property eq "NULL"} {
      error "eco route: the database does not give the ECO's $check slack in mode $mode"
    }
    set ours [sta::worst_slack -scene $scene -$kind]
    append line [format "  %s %s %.1f -> %.1f ps (%+.1f)" $check [string toupper $scene] \
      [$property getValue] $ours [expr {$ours - [$property getValue]}]]
  }
  puts $summary $line
}
set_case_analysis 0 [get_ports scan_en]

tee -quiet -variable slew_report "report_check_types -max_slew -scenes ff -digits 1"
if {![regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $slew_report -> pin limit slew]} {
  error "eco route: no slew check at FF"
}
puts $summary [format "route  slew at FF %.1f ps (limit %.1f) at %s" $slew $limit $pin]

set clock_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  tee -quiet -variable line "report_slews -scenes tt $pin"
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line -> rise fall]} {
    error "eco route: no slew at [get_full_name $pin]"
  }
  if {max($rise, $fall) > $clock_slew} {
    set clock_slew [expr {max($rise, $fall)}]
    set clock_pin [get_full_name $pin]
  }
}
puts $summary [format "route  clock pin slew at TT %.1f ps at %s" $clock_slew $clock_pin]

puts $summary [format "nets routed again  %d of %d signal nets: %d changed by the ECO, %d for pin access, %d by the router" \
  $routed_again $signal_nets [llength $unrouted] [llength $access_nets] $changed_by_router]
set property [odb::dbIntProperty_find $block eco_cells_moved]
if {$property eq "NULL"} {
  error "eco route: the database does not give the cells that the ECO moved"
}
puts $summary "cells moved by the ECO  [$property getValue] changed cells, no other"
puts $summary "router attempts  [llength $attempts]"
foreach line $attempts {
  lassign $line number seconds
  puts $summary "router attempt $number  $seconds s, violations by iteration [lrange $line 2 end]"
}
puts $summary "router violations after the eco route  $violations"
puts $summary "eco route run time of the last attempt  [expr {[clock seconds] - $start}] s, detailed route $route_seconds s"
close $summary

report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_route_paths_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/eco_route_paths_ff.txt

puts [exec cat $reports/eco_route_summary.txt]
if {$violations ne "not rerouted" && $violations != 0} {
  error "eco route: $violations router violations remain"
}
