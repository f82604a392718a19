# Setup repair and detailed placement, with the stage's checks
source flow/common.tcl
open_stage

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100

# Rebuffer chains
# Repair can string dozens of rebuffer cells in a row on one path and then
# give up on it. Such chains are removed and the path repaired again without
# new buffers. An empty list would make remove_buffers strip every buffer.
set chained {}
foreach inst [[odb_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set neighbours {}
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend neighbours [[$iterm getInst] getName] }
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend neighbours [[$iterm getInst] getName] }
  }
  if {[lsearch -glob $neighbours rebuffer*] >= 0} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffering
}

# The limit is raised because at the top a cell that global placement leaves
# over a tile is more than the default 100 rows from the nearest free row.
detailed_placement -max_displacement {1000 1000}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
global_connect
check_supplies
report_stage 8_detail_place
save_stage 8_detail_place
