#!/bin/sh
# Skew and insertion delay of clk from its port to every register, tiles included \
exec env HIER_ARGS="$(printf '%s\n' "$@")" sta -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
set options [hier::start clock_tree [info script] {
  signoff build/signoff
  top nlm_top
  constraints constraints
  corners {slow fast}
  modes {func shift}
  clock clk
  max_skew 0.6
  max_insertion 4.6
}]

# Self-test
if {[dict get $options self-test]} {
  set fixtures build/hier/fixtures/flat
  hier::make_fixtures flat $fixtures
  foreach {label status variant pattern} {
    good 0 good {PASS}
    skew_miss 1 skew {miss: slow func: skew}
    insertion_miss 1 insertion {miss: slow func: insertion}
  } {
    hier::expect $label $status [list --signoff $fixtures/$variant/signoff --constraints $fixtures/$variant/constraints] $pattern
  }
  hier::expect no_parasitics 2 [list --signoff $fixtures/bare/signoff --constraints $fixtures/bare/constraints] {clock-network drivers lack parasitics}
  hier::expect missing_files 2 [list --signoff $fixtures/none --constraints $fixtures/good/constraints] {missing}
  hier::self_test_verdict
}

set corners [dict get $options corners]
set modes [dict get $options modes]
set max_skew [dict get $options max_skew]
set max_insertion [dict get $options max_insertion]

if {[llength $corners] != 1 || [llength $modes] != 1} {
  set misses [hier::sessions $options $corners $modes]
  hier::finish $misses "skew at most $max_skew ns and insertion at most $max_insertion ns at [join $corners {, }] in [join $modes {, }]"
}

# The transition at which a register's clock pin acts: that of its
# clock-to-output arc, or of its timing checks for a memory without one.
proc active_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
    if {$role in {setup hold} && $found eq ""} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return [expr {$found eq "" ? "rise" : $found}]
}

# Late clock arrival at the pin, less the time of the clock edge it came from
proc late_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator [active_edge $vertex] max]
  set latency ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
    if {$name ne $clock} continue
    if {$kind eq "ideal"} {
      error "[get_full_name $pin] sees an ideal clock"
    }
    set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set value [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    if {$latency eq "" || $value > $latency} {
      set latency $value
    }
  }
  $paths finish
  return $latency
}

hier::guard {
  set tiles [hier::load_flat [dict get $options signoff] [dict get $options constraints] $corners $modes [dict get $options top]]
  set clock [dict get $options clock]
  if {![llength [get_clocks -quiet $clock]]} {
    hier::cannot "the SDC makes no clock $clock"
  }

  # Clock nets without parasitics would give a tree that was never built
  set missing [lmap pin [hier::unannotated] {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
  if {[llength $missing]} {
    hier::cannot "[llength $missing] clock-network drivers lack parasitics, such as [hier::names [lrange $missing 0 2]]"
  }

  # Registers by group: each tile, memories, and the top's own. Arrivals
  # exist only once timing has been updated.
  sta::worst_slack_cmd max
  set groups {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [late_latency $pin $clock]
    if {$latency eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    set group top
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      set group memories
    }
    foreach tile $tiles {
      if {[string first $tile/ $name] == 0} {
        set group $tile
      }
    }
    dict lappend groups $group [list $latency $name]
  }
  if {![dict size $groups]} {
    hier::cannot "no register is clocked by $clock"
  }
  if {[llength $unclocked]} {
    hier::cannot "[llength $unclocked] registers have no arrival of $clock, such as [lrange $unclocked 0 2]"
  }

  set all {}
  foreach group [lsort [dict keys $groups]] {
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    set all [concat $all $sorted]
    hier::figure [format "%s %s %-9s %5d registers, latency %.3f to %.3f ns" $corners $modes $group \
      [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0]]
  }
  # Skew counts registers only: the memories are clocked early on purpose,
  # on a branch of their own, and count for the insertion delay alone.
  set all [lsort -real -index 0 $all]
  set registers {}
  foreach group [dict keys $groups] {
    if {$group ne "memories"} {
      set registers [concat $registers [dict get $groups $group]]
    }
  }
  if {![llength $registers]} {
    hier::cannot "only memories are clocked by $clock"
  }
  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  lassign [lindex $all end] latest latest_pin
  hier::figure [format "%s %s: skew %.3f ns (%s to %s), insertion %.3f ns" $corners $modes $skew $earliest_pin $latest_pin $latest]

  set misses {}
  if {$skew > $max_skew} {
    lappend misses [format "skew %.3f ns over %.3f" $skew $max_skew]
  }
  if {$latest > $max_insertion} {
    lappend misses [format "insertion %.3f ns over %.3f at %s" $latest $max_insertion $latest_pin]
  }
}
hier::finish $misses [format "%s %s: skew %.3f ns, insertion %.3f ns over %d registers" $corners $modes $skew $latest [llength $all]]
