# A bad input for check_floorplan: the placed tile with the fault named in FAULT
source flow/common.tcl
read_db $build/8_detail_place.odb
set block [odb_block]

switch $::env(FAULT) {
  pin_side {
    # An east pin moved to the north edge
    place_pin -pin_name {col_out_data[5]} -layer Metal2 -pin_size {0.20 0.80} -placed_status \
      -location [list 100.32 [expr {[microns [[$block getDieArea] yMax]] - 0.40}]]
  }
  broken_chain {
    # One flop's scan input cut from its chain
    foreach inst [$block getInsts] {
      if {[string match *sdfrbpq* [[$inst getMaster] getName]]} break
    }
    [$inst findITerm SCD] disconnect
  }
  keep_out {
    # A cell left in the margin below the core
    set inst [lindex [$block getInsts] 0]
    $inst setLocation [dbu 100.32] 0
  }
}

file mkdir $build/faults
write_db $build/faults/$::env(FAULT).odb
