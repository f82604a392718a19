# One corner's and one mode's timing view of the routed tile
source flow/common.tcl
source flow/tile_view.tcl
set ::clock_tree_built 1
set ::timing_views 1
set stage $::env(HANDOFF_STAGE)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff build/handoff/nlm_tile

set library(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set library(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/$library($corner)
read_db $build/$stage.odb

# With timing_views set, the SDC keeps scan_en held and leaves out the ports'
# driving cell, which the model would otherwise count into every arc from clk.
read_constraints $mode
read_spef $handoff/nlm_tile_$corner.spef

# The session holds this corner alone: with several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set name nlm_tile_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
write_tile_view $corner $handoff/$name.lib

# The top's tree and checks take the tile's insertion delay from the view.
set file [open $handoff/$name.lib]
set text [read $file]
close $file
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![string match "*timing_type : $type;*" $text]} {
    utl::error FLW 63 "$name.lib has no $type on clk"
  }
}
