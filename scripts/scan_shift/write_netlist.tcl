# Netlist of one placed stage for the scan shift simulation
read_db $::env(SCAN_ODB)

# A stage before stitching still has the tie cells on scan_out
set stitched 1
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set driven 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![string match {sg13g2_tie*} [$master getName]]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    set stitched 0
  }
}
if {!$stitched} {
  puts "no scan chains in $::env(SCAN_ODB)"
  exit 3
}

write_verilog $::env(SCAN_NETLIST)
