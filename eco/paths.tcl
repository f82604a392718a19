#!/bin/sh
# Twenty worst setup and hold paths of one top, one mode and one corner \
exec sta -no_init -no_splash -threads 4 -exit "$0"

# PATHS_RUN is a sign-off run folder of the top, PATHS_SDC its mode's SDC,
# PATHS_CORNER slow (setup) or fast (hold), PATHS_OUT the table to write.
set run $::env(PATHS_RUN)
set sdc $::env(PATHS_SDC)
set corner $::env(PATHS_CORNER)
set out $::env(PATHS_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C max} fast {fast_1p32V_m40C fast_1p32V_m55C min}}
lassign [dict get $corner_names $corner] cells memory side

foreach file [list $run/layout/final.v $run/parasitics/$cells.spef $sdc] {
  if {![file exists $file]} {
    puts "paths: missing $file"
    exit 2
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty ${sram}_$memory.lib
read_liberty build/nlm_tile/nlm_tile_$corner.lib
read_verilog $run/layout/final.v
link_design nlm_top
set ::clock_tree_built 1
read_sdc $sdc
read_spef $run/parasitics/$cells.spef
set_propagated_clock [all_clocks]

# The twenty worst endpoints over all path groups
set rows {}
foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1] {
  lappend rows [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set channel [open $out w]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts $channel [format "%8.3f  %s -> %s" {*}$row]
}
close $channel
