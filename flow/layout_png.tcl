# ============================================================================
# layout_png.tcl : routed layout as a small PNG
# ============================================================================

source flow/platform.tcl
set build $::env(FLOW_BUILD)

set layout_def $build/final/ipr.def
if {![file isfile $layout_def]} {
  error "layout picture: no routed DEF at $layout_def"
}

set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
exec klayout -b -r flow/layout_png.py -rd layout=$layout_def -rd lefs=$lefs \
  -rd image=$build/layout.png -rd width=720 >@ stdout 2>@ stderr
puts "layout picture: $build/layout.png, [file size $build/layout.png] bytes"
