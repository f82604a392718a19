# Spare cells in the base layers of the routed top
source flow/common.tcl
set ::clock_tree_built 1
set release build/nlm_top
set build build/nlm_top_spares
file mkdir $build/reports

read_views
read_db $release/13_final.odb
set block [odb_block]
set db [ord::get_db]

# Cluster contents
# The mix follows the released netlist's own counts of the top's logic
# (NLM filter physical design, spare cells). Each input is tied low through the
# cluster's tie cells, a flop's reset high, and a tie cell drives at most
# eight pins, the kit's fanout limit.
set spare_mix {
  flop  sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  xnor2 sg13g2_xnor2_1   1
  mux2  sg13g2_mux2_1    1
  buf   sg13g2_buf_2     1
}
set high_pins {RESET_B}
set tie_fanout 8

# Cluster rules
# Every register of the top's logic must have a cluster within 150 um of it,
# Manhattan, from the register's centre to the mean of the cluster's cell
# centres. A cluster serves at most 200 registers, one spare flop for every
# 100, so dense regions get more clusters. A cluster's cells lie within
# 70 um of its site, because gaps as wide as a scan flop (16.8 um) are rare
# where the feeders sit, and none lies within 20 um of a memory's pin edge.
# Sites are tried every 24 um along every second row.
set reach 150.0
set max_registers 200
set cluster_spread 70.0
set memory_pin_keepout 20.0
set site_step_x 24.0
set site_step_rows 2

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Released state, to show what the change moves and reroutes
proc snapshot_places {} {
  set places {}
  foreach inst [[odb_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# A wire as its paths: each segment as layer and end points, each via as
# its name and point
set ::wire_decoder [odb::dbWireDecoder]
proc wire_segments {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set segments {}
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        lappend segments [list $layer [lindex $last 1] [lindex $last 2] $x $y]
      }
      set last [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$last ne ""} {
        lassign $last layer x y
        lappend segments [list [$via getName] $x $y $x $y]
        set last [list [[$decoder getLayer] getName] $x $y]
      }
    }
  }
  return $segments
}

proc wire_signatures {} {
  set signatures {}
  foreach net [[odb_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set signatures [$net getName] [wire_segments $wire]
  }
  return $signatures
}
set before [snapshot_places]
set wires_before [wire_signatures]

# Registers of the top's logic
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} continue
  lappend registers [centre_of $inst]
}
puts "registers of the top's logic: [llength $registers]"

# Free sites
# With the fill taken out, the gaps between released cells in each row are
# the free sites. No released cell moves: the spares go into these gaps.
remove_fillers
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
set orients {}
dict for {y segments} $rows {
  set cells [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set list {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment x0 x1 orient
    dict set orients $y $orient
    set start $x0
    foreach cell $cells {
      lassign $cell left right
      if {$right <= $start || $left >= $x1} continue
      if {$left > $start} { lappend list [list $start $left $x0] }
      set start [expr {max($start, $right)}]
    }
    if {$start < $x1} { lappend list [list $start $x1 $x0] }
  }
  dict set gaps $y $list
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [dbu $memory_pin_keepout]}]]
}

proc in_keepout {x y} {
  foreach zone $::keepouts {
    lassign $zone x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Cluster cells, widest first
set cluster_masters {}
foreach {function master count} $spare_mix {
  for {set k 1} {$k <= $count} {incr k} {
    lappend cluster_masters [list $function $k $master]
  }
}
set pins {low 0 high 0}
foreach entry $cluster_masters {
  foreach mterm [[$db findMaster [lindex $entry 2]] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    dict incr pins [expr {[$mterm getName] in $high_pins ? "high" : "low"}]
  }
}
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
foreach {level master} $tie_masters {
  set function [string range $master 7 end]
  for {set k 1} {$k <= int(ceil([dict get $pins $level] / double($tie_fanout)))} {incr k} {
    lappend cluster_masters [list $function $k $master]
  }
}
set cluster_masters [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 2]] getWidth] - [[[ord::get_db] findMaster [lindex $b 2]] getWidth]}
}}} $cluster_masters]
puts "cluster: [llength $cluster_masters] cells, [dict get $pins low] pins tied low, [dict get $pins high] high"

# Fit
# Each cell, widest first, takes the free place nearest to the site, within
# cluster_spread. The gaps near the site are looked up by their left edges.
# Returns the places, or nothing when a cell finds no room.
proc index_gaps {rows_changed} {
  global gaps lefts widest
  foreach row_y $rows_changed {
    set list [dict get $gaps $row_y]
    dict set lefts $row_y [lmap gap $list {lindex $gap 0}]
    dict set widest $row_y [::tcl::mathfunc::max 0 {*}[lmap gap $list {expr {[lindex $gap 1] - [lindex $gap 0]}}]]
  }
}
index_gaps [dict keys $gaps]

proc fit_cluster {x y} {
  global cluster_masters row_height site_width cluster_spread gaps lefts widest
  set db [ord::get_db]
  set spread [dbu $cluster_spread]
  set window {}
  set row_y [expr {$row_height * int(($y - $spread) / $row_height)}]
  for {} {$row_y <= $y + $spread} {incr row_y $row_height} {
    if {![dict exists $gaps $row_y]} continue
    set first [lsearch -integer -sorted -bisect [dict get $lefts $row_y] [expr {int($x - $spread - [dict get $widest $row_y])}]]
    set list {}
    foreach gap [lrange [dict get $gaps $row_y] [expr {max($first, 0)}] end] {
      if {[lindex $gap 0] >= $x + $spread} break
      if {[lindex $gap 1] > $x - $spread} { lappend list $gap }
    }
    dict set window $row_y $list
  }
  set places {}
  foreach entry $cluster_masters {
    set width [[$db findMaster [lindex $entry 2]] getWidth]
    set best ""
    set best_distance $spread
    dict for {row_y list} $window {
      set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
      if {$dy >= $best_distance} continue
      set index 0
      foreach gap $list {
        lassign $gap left right origin
        if {$right - $left >= $width} {
          set place [expr {$x - $width / 2.0}]
          set place [expr {min(max($place, $left), $right - $width)}]
          set place [expr {$origin + $site_width * int(ceil(($place - $origin) / double($site_width)))}]
          if {$place + $width > $right} {
            set place [expr {$place - $site_width}]
          }
          if {$place >= $left} {
            set centre_x [expr {$place + $width / 2.0}]
            set distance [expr {abs($centre_x - $x) + $dy}]
            if {$distance < $best_distance && ![in_keepout $centre_x [expr {$row_y + $row_height / 2.0}]]} {
              set best [list $row_y $index $place]
              set best_distance $distance
            }
          }
        }
        incr index
      }
    }
    if {$best eq ""} { return "" }
    lassign $best row_y index place
    set list [dict get $window $row_y]
    lassign [lindex $list $index] left right origin
    set pieces {}
    if {$place > $left} { lappend pieces [list $left $place $origin] }
    if {$place + $width < $right} { lappend pieces [list [expr {$place + $width}] $right $origin] }
    dict set window $row_y [lreplace $list $index $index {*}$pieces]
    lappend places [list {*}$entry $place $row_y $width]
  }
  return $places
}

# Placed cells leave the gaps that they take.
proc carve {places} {
  global gaps
  set touched {}
  foreach place $places {
    lassign $place function k master left row_y width
    set list {}
    foreach gap [dict get $gaps $row_y] {
      lassign $gap start end origin
      if {$end <= $left || $start >= $left + $width} {
        lappend list $gap
        continue
      }
      if {$start < $left} { lappend list [list $start $left $origin] }
      if {$end > $left + $width} { lappend list [list [expr {$left + $width}] $end $origin] }
    }
    dict set gaps $row_y $list
    lappend touched $row_y
  }
  index_gaps [lsort -unique $touched]
}

# Candidate sites
# A site counts where its whole cluster fits. Its reach is judged from the
# mean of the cells' centres.
set sites {}
set centres {}
set step_x [dbu $site_step_x]
dict for {y list} $gaps {
  if {int($y / $row_height) % $site_step_rows} continue
  set centre_y [expr {$y + $row_height / 2.0}]
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $step_x / 2.0}]} {$x < $x1} {set x [expr {$x + $step_x}]} {
      set fit [fit_cluster $x $centre_y]
      if {$fit eq ""} continue
      set sum_x 0
      set sum_y 0
      foreach place $fit {
        lassign $place function k master left row_y width
        set sum_x [expr {$sum_x + $left + $width / 2.0}]
        set sum_y [expr {$sum_y + $row_y + $row_height / 2.0}]
      }
      set count [llength $fit]
      lappend sites [list $x $centre_y]
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
puts "candidate sites: [llength $sites]"

# Registers that each site's cluster reaches
set limit [dbu $reach]
set reached {}
foreach centre $centres {
  lassign $centre x y
  set list {}
  set index 0
  foreach register $registers {
    lassign $register rx ry
    if {abs($rx - $x) + abs($ry - $y) <= $limit} {
      lappend list $index
    }
    incr index
  }
  lappend reached $list
}

# Cover
# Greedy: the site that reaches the most registers not yet reached, the
# westmost and then the southmost on a tie. Then a site whose registers the
# others all reach is dropped, the last chosen first.
set uncovered {}
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set uncovered $index 1
}
set chosen {}
while {[dict size $uncovered]} {
  set best -1
  set best_count 0
  set position 0
  foreach list $reached {
    set count 0
    foreach index $list {
      if {[dict exists $uncovered $index]} { incr count }
    }
    if {$count > $best_count} {
      set best $position
      set best_count $count
    }
    incr position
  }
  if {$best < 0} {
    set examples [lmap index [lrange [dict keys $uncovered] 0 4] {
      lmap value [lindex $registers $index] {format %.1f [microns [expr {int($value)}]]}
    }]
    utl::error FLW 201 "[dict size $uncovered] registers have no cluster site within $reach um, such as at [join $examples {, }]"
  }
  lappend chosen $best
  foreach index [lindex $reached $best] {
    dict unset uncovered $index
  }
}
puts "sites to cover every register: [llength $chosen]"

for {set k [expr {[llength $chosen] - 1}]} {$k >= 0} {incr k -1} {
  set others [lreplace $chosen $k $k]
  set counts {}
  foreach site $others {
    foreach index [lindex $reached $site] {
      dict incr counts $index
    }
  }
  if {[dict size $counts] == [llength $registers]} {
    set chosen $others
  }
}
puts "after dropping redundant sites: [llength $chosen]"

# Load
# Each register counts for its nearest cluster. The busiest cluster over
# max_registers is split: a new site goes nearest to the centre of the half
# of its registers that lie farthest from it.
proc assign {registers chosen} {
  set groups {}
  foreach k $chosen {
    dict set groups $k {}
  }
  foreach register $registers {
    lassign $register rx ry
    set best ""
    foreach k $chosen {
      lassign [lindex $::centres $k] x y
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    dict lappend groups $best [list $best_distance $rx $ry]
  }
  return $groups
}

while 1 {
  set groups [assign $registers $chosen]
  set busiest ""
  set most 0
  dict for {k members} $groups {
    if {[llength $members] > $most} {
      set busiest $k
      set most [llength $members]
    }
  }
  if {$most <= $max_registers} break
  set members [lsort -real -decreasing -index 0 [dict get $groups $busiest]]
  set far [lrange $members 0 [expr {[llength $members] / 2 - 1}]]
  set cx [expr {[::tcl::mathop::+ {*}[lmap member $far {lindex $member 1}]] / [llength $far]}]
  set cy [expr {[::tcl::mathop::+ {*}[lmap member $far {lindex $member 2}]] / [llength $far]}]
  set best ""
  set index 0
  foreach site $sites {
    lassign $site x y
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$index ni $chosen && ($best eq "" || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lappend chosen $best
}
set groups [assign $registers $chosen]

# Clusters are numbered from west to east.
set order [lsort -real -index 1 [lmap k $chosen {
  list $k {*}[lindex $sites $k] [llength [dict get $groups $k]]
}]]
set map [open $build/reports/cluster_map.txt w]
puts $map "# cluster x_um y_um registers_served"
set clusters {}
set number 0
foreach entry $order {
  lassign $entry k x y served
  set name [format c%02d [incr number]]
  lappend clusters [list $name $x $y]
  puts $map [format "%s %.2f %.2f %d" $name [microns [expr {int($x)}]] [microns [expr {int($y)}]] $served]
}
close $map
puts "clusters: [llength $clusters]"

# Spares
# Each cluster is fitted again on the gaps that the clusters west of it left.
# Where those took its room, it goes to the nearest candidate site at which
# it still fits, and the reach check below judges the cover again.
set spares {}
set ties {}
foreach cluster $clusters {
  lassign $cluster name x y
  set places [fit_cluster $x $y]
  if {$places eq ""} {
    set nearest [lsort -real -index 0 [lmap site $sites {
      lassign $site site_x site_y
      list [expr {abs($site_x - $x) + abs($site_y - $y)}] $site_x $site_y
    }]]
    foreach entry $nearest {
      lassign $entry distance site_x site_y
      set places [fit_cluster $site_x $site_y]
      if {$places ne ""} break
    }
    if {$places eq ""} {
      utl::error FLW 202 "cluster $name fits at no candidate site"
    }
    puts [format "cluster %s moved %.1f um to a site where it still fits" $name [microns [expr {int($distance)}]]]
  }
  carve $places
  foreach place $places {
    lassign $place function k master left row_y width
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${function}_$k]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend spares [list $inst $name]
    if {$function in {tielo tiehi}} {
      lappend ties [list $inst $name [expr {$function eq "tielo" ? "low" : "high"}]]
    }
  }
}
check_placement -verbose
puts "spares placed: [llength $spares] cells in [llength $clusters] clusters"

# Reach and spread of the placed clusters
set cluster_centres {}
set spread 0
foreach cluster $clusters {
  set name [lindex $cluster 0]
  set cells [lmap entry $spares {expr {[lindex $entry 1] eq $name ? [centre_of [lindex $entry 0]] : [continue]}}]
  set x [expr {[::tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  lappend cluster_centres [list $x $y]
  foreach cell $cells {
    set spread [expr {max($spread, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y))}]
  }
}
set worst 0
foreach register $registers {
  lassign $register rx ry
  set nearest Inf
  foreach centre $cluster_centres {
    lassign $centre x y
    set nearest [expr {min($nearest, abs($rx - $x) + abs($ry - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
set worst [microns [expr {int($worst)}]]
set spread [microns [expr {int($spread)}]]
puts [format "every register has a cluster within %.1f um, and every spare lies within %.1f um of its cluster's centre" $worst $spread]
if {$worst > $reach} {
  utl::error FLW 203 "a register lies [format %.1f $worst] um from its nearest cluster"
}

# Ties
# Each low pin goes to the nearest tie cell of its cluster with room, the
# pins taken in order of their distance to it, so that the tie nets stay
# short and inside the cluster.
set tie_nets {}
foreach entry $ties {
  lassign $entry inst name level
  set net [odb::dbNet_create $block [$inst getName]_net]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lappend tie_nets [list $net $inst $name $level 0]
}
foreach entry $spares {
  lassign $entry inst name
  if {[[$inst getMaster] getName] in [dict values $tie_masters]} continue
  lassign [centre_of $inst] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set level [expr {[[$iterm getMTerm] getName] in $high_pins ? "high" : "low"}]
    set best -1
    set index 0
    foreach tie $tie_nets {
      lassign $tie net tie_inst owner tie_level loads
      if {$owner eq $name && $tie_level eq $level && $loads < $tie_fanout} {
        lassign [centre_of $tie_inst] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    set tie [lindex $tie_nets $best]
    $iterm connect [lindex $tie 0]
    lset tie_nets $best 4 [expr {[lindex $tie 4] + 1}]
  }
}
global_connect

# Tie boxes
# Each tie net may run only inside the box of its pins' cells, grown by
# 2 um. Released nets with wires on Metal1 to Metal3 in such a box are the
# ones that the router may move (the goal for rerouted nets).
set margin [dbu 2.0]
set boxes {}
foreach tie $tie_nets {
  lassign $tie net
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set boxes [$net getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set bin [dbu 100]
set binned {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  for {set k [expr {$x0 / $bin}]} {$k <= $x1 / $bin} {incr k} {
    dict lappend binned $k $box
  }
}
set exposed {}
dict for {name segments} $wires_before {
  foreach segment $segments {
    lassign $segment layer xa ya xb yb
    if {![regexp {^(Metal1|Metal2|Metal3|Via1|Via2|Via3)} $layer]} continue
    set hit 0
    for {set k [expr {min($xa, $xb) / $bin}]} {$k <= max($xa, $xb) / $bin && !$hit} {incr k} {
      if {![dict exists $binned $k]} continue
      foreach box [dict get $binned $k] {
        lassign $box x0 y0 x1 y1
        if {min($xa, $xb) <= $x1 && max($xa, $xb) >= $x0 && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y0} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend exposed $name
      break
    }
  }
}
puts "released nets with Metal1 to Metal3 wires in a tie box: [llength $exposed]"

write_db $build/placed.odb

# Route
# Only the tie nets have no wires. Each gets guides over its box on Metal1
# to Metal3, so the detailed router keeps it there, among the released wires
# and their guides. Metal1 is the cells' own layer and Metal2 runs upright,
# so a tie net's sideways hops take Metal3. The router cannot be held to
# fewer layers on a routed database (DRT-0415 on every released net).
set tech [ord::get_db_tech]
dict for {name box} $boxes {
  set net [$block findNet $name]
  $net clearGuides
  lassign $box x0 y0 x1 y1
  foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal2} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
filler_placement $fill_cells
global_connect
set_thread_count $detail_route_threads
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build/reports/route_drc.rpt
set_thread_count 4
set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  utl::error FLW 204 "the route left $violations violations"
}

# Tie nets on Metal1 to Metal3, inside their boxes
set outside {}
foreach tie $tie_nets {
  lassign $tie net inst name
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 205 "[$net getName] is not routed"
  }
  lassign [dict get $boxes [$net getName]] x0 y0 x1 y1
  foreach segment [wire_segments $wire] {
    lassign $segment layer xa ya xb yb
    if {min($xa, $xb) < $x0 || max($xa, $xb) > $x1 || min($ya, $yb) < $y0 || max($ya, $yb) > $y1} {
      lappend outside "[$net getName] leaves its box"
    }
    if {![regexp {^(Metal1|Metal2|Metal3|Via1|Via2)} $layer]} {
      lappend outside "[$net getName] uses $layer"
    }
  }
}
foreach line [lsort -unique $outside] { puts "tie route: $line" }

global_connect
check_supplies
write_db $build/spares.odb

# Figures against the routed top
set moved {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_cells} continue
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set rerouted {}
set wires_after [wire_signatures]
dict for {name signature} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
    lappend rerouted $name
  }
}
set out [open $build/reports/spare_figures.txt w]
puts $out "clusters [llength $clusters]"
puts $out "register_reach_um $worst"
puts $out "cluster_spread_um $spread"
puts $out "spare_cells [expr {[llength $spares] - [llength $ties]}]"
puts $out "tie_cells [llength $ties]"
puts $out "tie_nets [llength $tie_nets]"
puts $out "cells_added $added"
puts $out "cells_moved [llength $moved]"
puts $out "nets_in_tie_boxes [llength $exposed]"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "tie_routes_outside [llength [lsort -unique $outside]]"
puts $out "moved: $moved"
puts $out "rerouted: $rerouted"
close $out

# Spare list
set out [open $build/spares.txt w]
puts $out "# instance cell x_um y_um cluster"
foreach entry [lsort -index 0 [lmap entry $spares {list [[lindex $entry 0] getName] {*}$entry}]] {
  lassign $entry name inst cluster
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.2f %.2f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] $cluster]
}
close $out
puts "cells added $added, moved [llength $moved], released nets rerouted [llength $rerouted]"
