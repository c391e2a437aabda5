# ============================================================================
# views.tcl : LEF and GDS files of the kit for streaming
# ============================================================================

source [file join [file dirname [info script]] platform.tcl]

switch [lindex $argv 0] {
  lef {
    puts [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
  }
  gds {
    set files {}
    foreach flavour $vt_flavours {
      lappend files $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
    }
    puts $files
  }
}
