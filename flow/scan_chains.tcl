# Scan insertion by odb: flop swap, then chains stitched by location

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc is_scan_flop {inst} {
  global scan_twins
  return [expr {[[$inst getMaster] getName] in [dict values $scan_twins]}]
}

# Swap
# Each flop is replaced by its scan twin under the same name, so that the
# netlist keeps the RTL's register names. Any other sequential cell stops
# the stage, since every register must shift.
proc swap_scan_flops {} {
  global scan_twins
  set block [odb_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} {
      set twin [$db findMaster [dict get $scan_twins $name]]
      set instance_name [$inst getName]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $twin $instance_name]
      dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
      }
      [$inst findITerm SCE] connect $enable
      incr swapped
    } elseif {[is_scan_flop $inst]} {
      [$inst findITerm SCE] connect $enable
    } elseif {[regexp {^sg13g2_(dl|sdfbbp)} $name]} {
      utl::error FLW 20 "[$inst getName] ($name) has no scan twin"
    }
  }
  puts "swapped $swapped flops for scan flops"
}

# Order
# A chain runs up the left half of its region and down the right half, in
# bands of two rows that are walked alternately east and west.
proc serpentine {insts upward} {
  set band 7.56
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    if {!$upward} { set row [expr {-$row}] }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc order_region {insts} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set left {}
  set right {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] { lappend left [lindex $item 1] }
  foreach item [lrange $by_x $half end] { lappend right [lindex $item 1] }
  return [concat [serpentine $left 1] [serpentine $right 0]]
}

# A synchronizer's first stage shifts straight into its second, so that its
# output reaches nothing but the second stage and a chain never ends on it.
# The second stage is found as the flop that the first stage's output drives,
# since synthesis names it after the net it drives.
proc first_stage_of {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_scan_flop $driver] && [regexp {\.stage1} [$driver getName]]} {
      return $driver
    }
  }
  return ""
}

proc keep_synchronizers_together {order} {
  set result {}
  foreach inst $order {
    if {[regexp {\.stage1} [$inst getName]]} continue
    set first [first_stage_of $inst]
    if {$first ne ""} {
      lappend result $first
    }
    lappend result $inst
  }
  return $result
}

# Split into balanced regions from west to east, one a chain.
proc split_by_x {insts count} {
  set by_x {}
  foreach inst $insts {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set regions {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set region {}
    foreach item [lrange $by_x $first $last] { lappend region [lindex $item 1] }
    lappend regions $region
  }
  return $regions
}

# Stitch
# The chain starts on the net given and ends on the output port given. The
# port's tie cell, left by synthesis, is removed.
proc stitch_chain {order start_net out_port} {
  set block [odb_block]
  set net $start_net
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $net
    }
  }
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $out_port} {
      # A net left with the port's name would be written as a second driver
      # of the port, so it is renamed.
      $old rename "${out_port}_link"
    }
  }
  $bterm connect $net
  puts "chain to $out_port: [llength $order] flops"
}

# A chain's ends: a port, or INSTANCE/PIN for a pin of a hardened block.
proc scan_net {name} {
  set block [odb_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    set term [[$block findInst $instance] findITerm $pin]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    utl::error FLW 23 "scan end $name not found"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $term connect $net
  }
  return $net
}

proc scan_flops_of_clock {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}
