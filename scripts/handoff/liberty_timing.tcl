#!/bin/sh
# The tile's timing views against the routed tile, at the tile pins in the top \
exec env HIER_FOLDER="${HIER_FOLDER:-build/handoff_work/liberty_timing}" HIER_ARGS="$(printf '%s\n' "$@")" sta -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] .. hier common.tcl]

# The limit is the hold uncertainty: a model error beyond it could hide a
# hold miss that the margin was meant to cover.
set options [hier::start liberty_timing [info script] {
  handoff build/handoff
  constraints build/handoff/nlm_top
  corners {slow fast}
  modes {func shift}
  limit 0.05
  report build/handoff/liberty_timing.txt
  view both
}]

if {[dict get $options self-test]} {
  hier::cannot "the bad inputs of this check run from scripts/handoff/self_test.sh"
}

# Setup at the slow corner, hold at the fast one
set sides {slow max fast min}
set checks {max setup min hold}

# Top session with the tiles as Liberty cells
# As in the flat session, the SDC comes before the parasitics.
proc load_liberty {handoff constraints corner mode} {
  set corner_name [dict get $hier::corners $corner name]
  set sram_corner [dict get $hier::corners $corner sram]
  set view nlm_tile_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
  set libraries [list $hier::platform/lib/sg13g2_stdcell_$corner_name.lib \
    $hier::sram_views/lib/${hier::sram_master}_$sram_corner.lib \
    $handoff/nlm_tile/$view.lib]
  set netlist $handoff/nlm_top/nlm_top.v
  set spef $handoff/nlm_top/nlm_top_$corner.spef
  set sdc $constraints/nlm_top.$mode.sdc
  hier::require [concat $libraries $netlist $spef $sdc]

  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design nlm_top

  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    hier::cannot "$sdc: $message"
  }
  if {[regexp -nocase -line {^.*warning.*$} $text line]} {
    puts -nonewline $text
    hier::cannot "$sdc: $line"
  }

  read_spef $spef
  set_propagated_clock [all_clocks]
}

# The flat session reads sign-off's folder layout, so the hand-off's netlists
# and SPEF are linked into one.
proc flat_inputs {handoff folder corners} {
  set inputs [file normalize $folder/flat_inputs]
  foreach level {nlm_tile nlm_top} {
    set links [list layout/final.v [file normalize $handoff/$level/$level.v]]
    foreach corner $corners {
      lappend links parasitics/[dict get $hier::corners $corner name].spef \
        [file normalize $handoff/$level/${level}_$corner.spef]
    }
    hier::require [dict values $links]
    foreach {link target} $links {
      file mkdir [file dirname $inputs/$level/$link]
      file delete $inputs/$level/$link
      file link -symbolic $inputs/$level/$link $target
    }
  }
  return $inputs
}

# Slack at a tile pin of the flat design
# The pin is hierarchical and has no slack of its own. Every path through an
# input reaches one of its net's loads inside the tile, and every path through
# an output one of its loads outside, so the worst of those loads is the pin's.
proc flat_slack {pin tile side} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set worst INF
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[get_property $other is_hierarchical]} continue
    if {[string match "$tile/*" [get_full_name $other]] != $inside} continue
    set load [expr {[$other is_top_level_port] ? "output" : "input"}]
    if {[get_property $other direction] ne $load} continue
    set slack [get_property $other slack_$side]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  $connected finish
  return $worst
}

proc read_table {path} {
  hier::require [list $path]
  set table {}
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] pin direction slack
    dict set table $pin [list $direction $slack]
  }
  close $channel
  return $table
}

set handoff [dict get $options handoff]
set corners [dict get $options corners]
set modes [dict get $options modes]
set limit [dict get $options limit]
set view [dict get $options view]
set folder $hier::folder
file mkdir $folder

# One session: the slack at every tile pin but the clock, into a table
if {$view ne "both"} {
  set corner $corners
  set mode $modes
  if {$mode ni {func shift}} {
    hier::cannot "unknown mode '$mode' (func or shift)"
  }
  if {![dict exists $sides $corner]} {
    hier::cannot "unknown corner '$corner' (slow or fast)"
  }
  set side [dict get $sides $corner]
  hier::guard {
    if {$view eq "flat"} {
      set tiles [hier::load_flat $folder/flat_inputs [dict get $options constraints] $corner $mode]
    } elseif {$view eq "liberty"} {
      load_liberty $handoff [dict get $options constraints] $corner $mode
      set tiles [lsort [lmap cell [get_cells * -filter "ref_name == nlm_tile"] {get_full_name $cell}]]
    } else {
      hier::cannot "unknown view '$view' (flat or liberty)"
    }
    if {[llength $tiles] != 4} {
      hier::cannot "the top holds [llength $tiles] nlm_tile instances, not 4"
    }
    set unannotated [hier::unannotated]
    if {[llength $unannotated]} {
      hier::cannot "[llength $unannotated] drivers lack parasitics, such as [hier::names [lrange $unannotated 0 2]]"
    }

    set table $folder/${corner}_${mode}_$view.tsv
    set channel [open $table w]
    foreach tile $tiles {
      foreach pin [get_pins $tile/*] {
        set name [get_full_name $pin]
        if {$name eq "$tile/clk"} continue
        if {$view eq "flat"} {
          set slack [flat_slack $pin $tile $side]
        } else {
          set slack [get_property $pin slack_$side]
        }
        puts $channel [join [list $name [get_property $pin direction] $slack] "\t"]
      }
    }
    close $channel
    hier::figure [format "%d tiles, worst %s %s %s slack %.3f ns" [llength $tiles] $mode $corner [dict get $checks $side] [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
  hier::finish {} "$mode $corner $view, pin slacks in $table"
}

# Both views at each corner, each in a session of its own, then compared
set misses {}
set summary {}
set groups {}
hier::guard {
  flat_inputs $handoff $folder $corners
}
foreach mode $modes {
foreach corner $corners {
  if {![dict exists $sides $corner]} {
    hier::cannot "unknown corner '$corner' (slow or fast)"
  }
  set check [dict get $checks [dict get $sides $corner]]
  foreach session {flat liberty} {
    set arguments [list --handoff $handoff --constraints [dict get $options constraints] \
      --corners $corner --modes $mode --view $session]
    set log $folder/${corner}_${mode}_$session.log
    set status [hier::run_child $arguments $log]
    if {$status != 0} {
      regsub {^\S+: CANNOT RUN: } [hier::last_line $log] {} reason
      hier::cannot "$mode $corner $session: $reason (log in $log)"
    }
  }
  set flat [read_table $folder/${corner}_${mode}_flat.tsv]
  set liberty [read_table $folder/${corner}_${mode}_liberty.tsv]

  # Differences by bus over the four tiles: pins, smallest, largest and the
  # pin of the largest, then the pins over the limit
  set timed 0
  foreach pin [lsort -dictionary [dict keys $flat]] {
    if {![dict exists $liberty $pin]} {
      lappend misses "$mode $corner: $pin is in the flat design but not on the Liberty cell"
      continue
    }
    set flat_slack [lindex [dict get $flat $pin] 1]
    set liberty_slack [lindex [dict get $liberty $pin] 1]
    if {$flat_slack eq "INF" && $liberty_slack eq "INF"} continue
    if {$flat_slack eq "INF" || $liberty_slack eq "INF"} {
      lappend misses "$mode $corner: $pin is timed in one view only (flat $flat_slack, Liberty $liberty_slack)"
      continue
    }
    incr timed
    set difference [expr {$liberty_slack - $flat_slack}]
    regsub {\[[0-9]+\]$} [lindex [split $pin /] 1] {} bus
    set key [list $mode $corner $bus]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $difference $difference $pin 0]
    }
    lassign [dict get $groups $key] count smallest largest largest_pin over
    if {$difference > $largest} {
      set largest $difference
      set largest_pin $pin
    }
    dict set groups $key [list [incr count] [expr {min($smallest, $difference)}] $largest $largest_pin \
      [expr {$over + ($difference > $limit)}]]
  }
  if {!$timed} {
    hier::cannot "$mode $corner: no tile pin is timed in either view"
  }

  set smallest Inf
  set largest -Inf
  foreach key [lsort -index 2 [dict keys $groups]] {
    lassign $key group_mode group_corner bus
    if {$group_mode ne $mode || $group_corner ne $corner} continue
    lassign [dict get $groups $key] count low high pin over
    set smallest [expr {min($smallest, $low)}]
    set largest [expr {max($largest, $high)}]
    if {$over} {
      lappend misses [format "%s %s %s: %d of %d %s pins, Liberty optimistic by up to %.3f ns (%s)" \
        $mode $corner $check $over $count $bus $high $pin]
    }
  }
  set worst_flat [tcl::mathfunc::min {*}[lmap {pin value} $flat {expr {[lindex $value 1] eq "INF" ? [continue] : [lindex $value 1]}}]]
  set worst_liberty [tcl::mathfunc::min {*}[lmap {pin value} $liberty {expr {[lindex $value 1] eq "INF" ? [continue] : [lindex $value 1]}}]]
  set line [format "%s %s %s: %d pins, Liberty less flat from %+.3f to %+.3f ns, worst pin slack Liberty %.3f, flat %.3f ns" \
    $mode $corner $check $timed $smallest $largest $worst_liberty $worst_flat]
  lappend summary $line
  hier::figure $line
}
}

# Report
set channel [open [dict get $options report] w]
puts $channel "Tile timing views against the routed tile, nlm_top in [join $modes { and }] mode"
puts $channel ""
puts $channel "Each corner and mode is timed twice: with the four tiles as the Liberty cell"
puts $channel "of the corner and mode and the top's SPEF, and flat, with the tile's netlist"
puts $channel "and SPEF under every instance. The slack at a tile pin is that of the worst"
puts $channel "path through it"
puts $channel "(setup at slow, hold at fast), and the clock pin is left out. The difference"
puts $channel "is Liberty less flat, so a positive one means the view is optimistic. A view"
puts $channel [format "optimistic by more than %.3f ns at any pin, or a pin timed in one view only," $limit]
puts $channel "is a miss. Pessimism is shown but not held to the limit."
puts $channel ""
foreach line $summary {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-6s %-6s %-6s %-16s %5s %8s %8s %6s   %s" mode corner check bus pins "from" "to" over "largest at"]
foreach mode $modes {
  foreach corner $corners {
    foreach key [lsort -index 2 [dict keys $groups]] {
      lassign $key group_mode group_corner bus
      if {$group_mode ne $mode || $group_corner ne $corner} continue
      lassign [dict get $groups $key] count low high pin over
      puts $channel [format "%-6s %-6s %-6s %-16s %5d %+8.3f %+8.3f %6d   %s" $mode $corner \
        [dict get $checks [dict get $sides $corner]] $bus $count $low $high $over $pin]
    }
  }
}
puts $channel ""
puts $channel "Inputs: $handoff, SDC [dict get $options constraints]/nlm_top.MODE.sdc."
puts $channel "The tile's views come from its routed database and extracted parasitics, so"
puts $channel "they are not estimates. The memory is timed with its slow view at slow and its"
puts $channel "fast_1p32V_m55C view at fast, since the kit has none at -40 C."
puts $channel ""
puts $channel [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]
foreach miss $misses {
  puts $channel "  $miss"
}
close $channel

hier::finish $misses "Liberty against flat slack at the tile pins in [join $modes {, }] at [join $corners {, }], report in [dict get $options report]"
