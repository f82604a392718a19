# Scan flops in place of plain flops, chains are stitched after placement
source flow/common.tcl
source flow/scan_chains.tcl
open_stage

swap_scan_flops

set plain {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![is_scan_flop $inst]} {
    lappend plain [get_full_name $cell]
  }
}
if {[llength $plain]} {
  utl::error FLW 22 "registers without scan: [lrange $plain 0 9]"
}

save_stage 5_scan
