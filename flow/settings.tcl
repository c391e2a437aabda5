# ============================================================================
# settings.tcl : outline, macro, pin and grid figures of ipr
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Placed standard cell area with taps and repair buffers of the frozen RTL
# (run F2), and the six SRAMs
set cell_area_um2     10647.5
set sram_area_um2     4213.44
set utilization       0.46
set aspect_ratio      1.6

# The outline moves in steps of 2.16 um, which is a whole number of rows
# (0.27), sites (0.054) and M4 tracks (0.048), so the north core edge stays
# on the M4 grid that the SRAM pins need.
set outline_step_um   2.16
set core_margin_um    2.16

# ----------------------------------------------------------------------------
# SRAM band
# ----------------------------------------------------------------------------

# West to east, first of each pair mirrored so both face the channel
set sram_pairs {
  {above_even_bank0 above_even_bank1}
  {left_even_group  left_odd_group}
  {above_odd_bank0  above_odd_bank1}
}
set sram_west_um      20.0
set sram_channel_um   7.992
set sram_pair_gap_um  6.048
set sram_halo_um      1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layer_bottom   M2
set signal_layer_top      M7
set supply_layer_top      M9

# Every third M7 track from the die's left edge is kept for the SoC's buses.
# A block shape may come no nearer than 48 nm to such a track's centre line.
set m7_track_offset_um    0.016
set m7_track_pitch_um     0.064
set m7_reserved_first     2
set m7_reserved_every     3
set m7_keepout_um         0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Offsets give the centre of the first (ground) strap from the core edge.
# M8 straps lie over M6 straps of the same net, since both run east-west
# and are joined only by via stacks through M7. The M5 pitch, the M8 pitch
# and the M8 and M9 widths come from the IR analysis of the first floorplan.
array set m5_strap   {width 0.120  spacing 0.072  pitch  2.700  offset 0.300}
array set m6_strap   {width 0.288  spacing 2.412  pitch  5.400  offset 0.513}
array set m8_strap   {width 2.000  spacing 0.700  pitch 10.800  offset 0.513}
array set m9_strap   {width 2.000  spacing 3.400  pitch 10.800  offset 2.000}
array set sram_strap {width 0.120  pitch  2.160   offset 1.000}

# Via stacks from M6 to M8 stand on the first M7 track east of each
# reserved track, in every second such gap.
set stack_every       2
set stack_cut_pitch   0.078
set m8_m9_cut_pitch   0.114
