# ============================================================================
# synth.tcl : hierarchical Yosys synthesis of ipr
# ============================================================================

yosys -import
source flow/platform.tcl

set build     $::env(FLOW_BUILD)
set rtl_files $::env(RTL_FILES)
set top       ipr
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and the SRAM stay black boxes with their Liberty pins.
foreach lib [concat $liberty(ss) [list $sram_liberty]] {
  read_liberty -lib -overwrite $lib
}

# An implicit net stops synthesis. One created inside a generate block
# shadows a signal declared later in the module, which leaves that signal
# undriven here while Verilator binds it to the declaration.
read_slang --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions -j $threads \
  -Werror=implicit-net {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse synthesis, units kept as modules
# ----------------------------------------------------------------------------

# The front end names each module after its instance path. The units get
# their own names back and keep their hierarchy, and the rest is flattened.
set modules [split [tee -q -s result.string ls] "\n"]
set units   {ipr_sched ipr_line_swap ipr_nbr_mem ipr_ref_build ipr_predict ipr_recon}
foreach unit $units {
  set found {}
  foreach line $modules {
    set name [string trim $line]
    if {$name eq $unit || [string match "${unit}\$*" $name]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "unit $unit: [llength $found] modules match"
  }
  if {[lindex $found 0] ne $unit} {
    chtype -map [lindex $found 0] $unit
    yosys rename [lindex $found 0] $unit
  }
  setattr -mod -set keep_hierarchy 1 $unit
}

# No state machine recoding. A one-hot state register takes over the bit
# names of the RTL register for bits of another meaning, and the sign-off
# comparison with the RTL cannot pair them.
synth -top $top -flatten -nofsm -run :fine

# Register bits that the next unit never reads, and the logic in front of
# them, would stay behind the unit boundaries. Each pass frees the ports
# that the last one left unread.
for {set pass 0} {$pass < 4} {incr pass} {
  opt_hier
  opt_clean
  opt -fast
}
chformal -remove
delete t:\$print

# Kogge-Stone carry chains and no adder map, because the kit's full adders
# are slower at this period than gates that ABC maps for delay.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $carry_map
opt -purge

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# A register with a synchronous reset over its enable is rebuilt as an
# enable register with the reset folded into D and into the enable, so that
# the clock gate opens during reset. The gating pass takes only enables on
# named nets, so those nets are named first.
set plain_types {$_DFF_P_ $_DFFE_PP_ $_DFF_PN0_ $_DFF_PN1_ $_DFF_PP0_ $_DFF_PP1_}
set reset_types {$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_
                 $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_}
set first_pass {}
set second_pass {}
foreach type [concat $plain_types $reset_types] {
  lappend first_pass -cell $type 01
}
foreach type $plain_types {
  lappend second_pass -cell $type 01
}
select -set registers_before t:*
dfflegalize {*}$first_pass
dfflegalize {*}$second_pass
opt_merge

# The reset and clear gates made here are kept out of the main ABC run,
# except in the scheduler. ABC can fold them into the next-state logic, in
# forms such as ~QN & QN that are 0 in silicon but stay unknown in a
# four-state simulation, so the register never leaves X. The scheduler
# passes the four-state run with its gates in the main run under each
# mapping script tried, which saves about 60 um2. Merged in the other
# units, they left the reconstruction or line-swap handshakes unknown, so
# make xprop must pass again after any change here.
setattr -set reset_gate 1 t:* ipr_sched/t:* %d @registers_before %d {t:$_DFF*} %d {t:$_NOT_} %d
select -count a:reset_gate
yosys {autoname t:$_DFFE_PP_ %ci1:+[E] w:* %i}

# Enable registers of eight bits or more share a gate. The test enable is
# tied low here and moved to scan_en with the scan flops.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Name every flop after the signal that it holds.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# Flops come from the first flavour only.
set flop_liberty [lsearch -inline -glob $liberty(ss) *_SEQ_[lindex $vt_tags 0]_*]
dfflibmap -liberty $flop_liberty {*}$dont_use
opt
setundef -zero

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Each gate drives about four buffer inputs (3.898 fF).
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle

set mapping {}
foreach lib $liberty(ss) {
  lappend mapping -liberty $lib
}

# Mapping for area, with the slack left to placement repair. The delay
# mapper &nf recovers more area than map. Reconstruction and the line swap,
# with few paths near the period, take the area mapper amap. Buffer trees
# start above 24 loads instead of 10.
set delay_script {+strash;&get -n;&st;&dch;&nf;&put;topo;stime -c;buffer -c -N 24;upsize -c;dnsize -c}
set area_script  {+strash;dch;amap;topo;stime -c;buffer -c -N 24;upsize -c;dnsize -c}
abc -script $area_script {*}$mapping {*}$dont_use -constr $constraints \
  ipr_recon/t:* ipr_line_swap/t:* %u a:reset_gate %d

# The planar base of the predictor is mapped on its own with a delay
# target. In the predictor's run its adders were sized against the
# unbuffered selection trees, about 2.2 ns there, and came out as ripple
# chains on the slowest placed path. The cone runs from the planar copies
# of the top-right and left samples to the PS to PI register, and goes
# back into the predictor after mapping. The target is in ABC's own delay
# model, about 15% above the best that it finds for the cone.
#
# The cone is mapped as a selection inside the predictor. Moved into a
# module of its own by submod, its ports came out in an order that changed
# from one run to the next on the same machine and commit, and so did the
# mapped netlist (run X7: three runs, three netlists). With the selection,
# repeated runs and a run with another environment give the same netlist.
set flop_cell DFFHQNx1_ASAP7_75t_$primary
select -set planar_from ipr_predict/c:planar_* {%x:+[QN]} ipr_predict/c:planar_* %d %co*:-$flop_cell
select -set planar_to ipr_predict/c:*pi_base*_reg {%x:+[D]} ipr_predict/c:*pi_base*_reg %d %ci*:-$flop_cell
select -set planar_cells @planar_from @planar_to %i ipr_predict/t:$flop_cell %d a:reset_gate %d
select -assert-min 500 @planar_cells ipr_predict/t:* %i
set planar_script {+strash;&get -n;&st;&dch;&nf -D 1000;&put;topo;stime -c;buffer -c -N 24;upsize -c;dnsize -c}
abc -script $planar_script {*}$mapping {*}$dont_use -constr $constraints @planar_cells

abc -script $delay_script {*}$mapping {*}$dont_use -constr $constraints t:* a:reset_gate %d

# The reset gates are mapped on their own and for area. Each one is a
# single gate, sized later by timing repair.
abc -script {+strash;amap;topo} {*}$mapping {*}$dont_use a:reset_gate

flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

set area_libs {}
foreach lib [concat $liberty(ss) [list $sram_liberty]] {
  lappend area_libs -liberty $lib
}
tee -o $build/reports/synth_area.txt stat -top $top {*}$area_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
