#!/bin/sh
# Standard-cell utilization of the tile and of the top's own logic \
exec env HIER_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
set options [hier::start utilization [info script] {
  nlm_tile build/nlm_tile/13_final.odb
  nlm_top build/nlm_top/13_final.odb
  levels {nlm_tile nlm_top}
  nlm_tile_target 58.0
  nlm_top_target 52.0
  spares {}
}]

# Self-test
if {[dict get $options self-test]} {
  set fixtures build/hier/fixtures/layout
  hier::layout_fixtures $fixtures
  hier::expect good 0 [list --nlm_tile $fixtures/tile_good.odb --nlm_top $fixtures/top_good.odb] {PASS}
  hier::expect tile_miss 1 [list --nlm_tile $fixtures/tile_dense.odb --nlm_top $fixtures/top_good.odb] {miss: nlm_tile}
  hier::expect top_miss 1 [list --nlm_tile $fixtures/tile_good.odb --nlm_top $fixtures/top_dense.odb] {miss: nlm_top}
  hier::expect missing_database 2 [list --nlm_tile $fixtures/none.odb --nlm_top $fixtures/top_good.odb] {missing}
  hier::expect spares_good 0 [list --levels nlm_top --nlm_top $fixtures/top_spares.odb --spares $fixtures/spares.txt] \
    {nlm_top 4[0-9.]+% with its spare cells, 4[0-9.]+% without}
  hier::expect spares_miss 1 [list --levels nlm_top --nlm_top $fixtures/top_spares_dense.odb --spares $fixtures/spares.txt] \
    {miss: nlm_top 5[0-9.]+% with its spare cells \(4[0-9.]+% without\) over the 52.0% target}
  hier::expect spare_list_short 1 [list --levels nlm_top --nlm_top $fixtures/top_spares.odb --spares $fixtures/spares_short.txt] \
    {miss: nlm_top: spare cells not listed: spare_c01_flop_2}
  hier::expect spare_list_unparsed 2 [list --levels nlm_top --nlm_top $fixtures/top_spares.odb --spares $fixtures/spares_bad.txt] \
    {spares_bad.txt:[0-9]+: not}
  hier::self_test_verdict
}

# Free area: the rows, less every part of them under a macro or a tile
# grown by its halo where the database holds one. The flow cuts the rows
# around the macros and their halos, so the rows alone normally leave both
# out already.
proc free_area {block} {
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [expr {$left - [$halo xMin]}]
      set bottom [expr {$bottom - [$halo yMin]}]
      set right [expr {$right + [$halo xMax]}]
      set top [expr {$top + [$halo yMax]}]
    }
    lappend blocked [list $left $bottom $right $top]
  }
  set total 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box yMin]
    set high [$box yMax]
    set spans {}
    foreach area $blocked {
      lassign $area left bottom right top
      if {$bottom < $high && $top > $low && $right > [$box xMin] && $left < [$box xMax]} {
        lappend spans [list [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]
      }
    }
    set covered 0
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      set start [expr {max($start, $reach)}]
      if {$end > $start} {
        incr covered [expr {$end - $start}]
        set reach $end
      }
    }
    set width [expr {[$box dx] - $covered}]
    set total [expr {$total + [hier::microns $block $width] * [hier::microns $block [$box dy]]}]
  }
  return [list $total [llength $blocked]]
}

if {[dict get $options spares] ne "" && "nlm_top" ni [dict get $options levels]} {
  hier::cannot "--spares needs the level nlm_top"
}

set misses {}
set figures {}
hier::guard {
  foreach level [dict get $options levels] {
    if {![dict exists $options $level]} {
      hier::cannot "unknown level $level"
    }
    set path [dict get $options $level]
    set target [dict get $options ${level}_target]
    set block [hier::open_block $path]

    set cell_area 0.0
    set cells 0
    set spare_area 0.0
    set spare_cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[hier::is_counted $master]} {
        set area [hier::area $block $master]
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match spare_c* [$inst getName]]} {
          set spare_area [expr {$spare_area + $area}]
          lappend spare_cells [$inst getName]
        }
      }
    }
    lassign [free_area $block] free macros
    if {$free <= 0} {
      hier::cannot "$path has no free row area"
    }
    set core [$block getCoreArea]
    set core_area [expr {[hier::microns $block [$core dx]] * [hier::microns $block [$core dy]]}]
    set percent [expr {100.0 * $cell_area / $free}]
    hier::figure [format "%s: %d cells, %.0f um2 over %.0f um2 free rows (core %.0f um2, %d macros), %.2f%% against %.1f%% (%s)" \
      $level $cells $cell_area $free $core_area $macros $percent $target $path]

    # Spares
    # The target holds with the spare cells. The figure without them shows
    # what the logic itself takes, so the spare list must name exactly the
    # spare_c* cells found.
    if {$level eq "nlm_top" && [dict get $options spares] ne ""} {
      set listed [hier::read_spares [dict get $options spares]]
      set unlisted [lmap name $spare_cells {expr {[dict exists $listed $name] ? [continue] : $name}}]
      set absent [lmap name [dict keys $listed] {expr {$name in $spare_cells ? [continue] : $name}}]
      if {[llength $unlisted]} {
        lappend misses "$level: spare cells not listed: [lrange $unlisted 0 4]"
      }
      if {[llength $absent]} {
        lappend misses "$level: listed spares not in $path: [lrange $absent 0 4]"
      }
      set without [expr {100.0 * ($cell_area - $spare_area) / $free}]
      hier::figure [format "%s: without its %d spare cells (%.0f um2) %.2f%%" $level [llength $spare_cells] $spare_area $without]
      lappend figures [format "%s %.2f%% with its spare cells, %.2f%% without (target %.1f%%)" $level $percent $without $target]
      if {$percent > $target} {
        lappend misses [format "%s %.2f%% with its spare cells (%.2f%% without) over the %.1f%% target" $level $percent $without $target]
      }
      continue
    }

    lappend figures [format "%s %.2f%% (target %.1f%%)" $level $percent $target]
    if {$percent > $target} {
      lappend misses [format "%s %.2f%% over the %.1f%% target" $level $percent $target]
    }
  }
}
hier::finish $misses [join $figures {, }]
