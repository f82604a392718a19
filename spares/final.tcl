# Final views of the top with spares: DEF, netlist and GDS, then timing on
# its own extraction
source flow/common.tcl
set ::clock_tree_built 1
set build build/nlm_top_spares
set constraints constraints

read_views
read_db $build/spares.odb
utl::teeStringBegin
set failed [catch {read_sdc $constraints/nlm_top.func.sdc} message]
set text [utl::teeStringEnd]
if {$failed || [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text line]} {
  utl::error FLW 210 "functional SDC: $message $text"
}
set_propagated_clock [all_clocks]
set_parasitics

global_connect
check_supplies
if {![design_is_routed]} {
  utl::error FLW 211 "the database with spares has unrouted nets"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# GDS
# The tiles and memories are merged, as in the release's final stage. These
# lines repeat release 1.2's eco/final.tcl, which stays as released.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram_views/lef/$sram_master.lef $tile_views/nlm_tile.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds $sram_views/gds/$sram_master.gds $tile_views/13_final.gds]
file mkdir $build/objects
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output $build/objects/klayout.lyt --lef-files {*}$lefs --reference-dir $build \
  --map-files $platform/sg13g2.map >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=nlm_top -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/objects/klayout.lyt -rd layer_map=$platform/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/logs/final.gds.log 2>@1

# Timing and area on extracted parasitics, in both modes
read_extracted_parasitics final
report_corners final
utl::teeStringBegin
set failed [catch {read_sdc $constraints/nlm_top.shift.sdc} message]
set text [utl::teeStringEnd]
if {$failed || [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $text line]} {
  utl::error FLW 212 "patched shift SDC: $message $text"
}
set_propagated_clock [all_clocks]
report_corners final_shift
report_design_area
