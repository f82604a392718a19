# A bad input for check_floorplan: the placed tile with the fault named in FAULT
# With LEVEL=nlm_top_spares the spares top's final database (or CHECK_DB) is
# taken instead, and the bad copy goes to the check's own folder.
set spares 0
if {$::env(LEVEL) eq "nlm_top_spares"} {
  set ::env(LEVEL) nlm_top
  set spares 1
}
source flow/common.tcl
source flow/scan_chains.tcl
set database $build/8_detail_place.odb
set folder $build/faults
if {$spares} {
  set database build/nlm_top_spares/final.odb
  if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
  }
  set folder build/checks/nlm_top_spares/check_floorplan
}
read_db $database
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
  unchained_flop {
    # A logic flop taken off its chain: the flop that it fed shifts from its
    # scan input instead, and its own scan input is left open.
    set victim ""
    foreach inst [$block getInsts] {
      if {![is_scan_flop $inst] || [regexp {^spare_c|\.stage[12]} [$inst getName]]} continue
      set scan_in [[$inst findITerm SCD] getNet]
      set output [[$inst findITerm Q] getNet]
      if {$scan_in eq "NULL" || $output eq "NULL"} continue
      foreach iterm [$output getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $next] && ![regexp {\.stage[12]} [$next getName]]} {
          set victim $inst
          set successor $iterm
          break
        }
      }
      if {$victim ne ""} break
    }
    if {$victim eq ""} {
      utl::error FLW 210 "no chained flop that feeds another flop directly"
    }
    $successor disconnect
    $successor connect $scan_in
    [$victim findITerm SCD] disconnect
    puts "[$victim getName] taken off its chain, [[$successor getInst] getName] shifts from its scan input"
  }
}

file mkdir $folder
write_db $folder/$::env(FAULT).odb
