#!/bin/sh
# Slew at every pin of each clock tree against the SDC's clock-path limit \
exec env HIER_ARGS="$(printf '%s\n' "$@")" sta -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
set options [hier::start clock_slew [info script] {
  signoff build/signoff
  top nlm_top
  constraints constraints
  corners {slow fast}
  modes {func shift}
}]

# Self-test
if {[dict get $options self-test]} {
  set fixtures build/hier/fixtures/flat
  hier::make_fixtures flat $fixtures
  foreach {label status variant pattern} {
    no_limit 0 good {NOT APPLICABLE}
    within_limit 0 limit {PASS}
    slew_miss 1 slew {miss: slow func: u_tile0/clock_buffer/A rise slew}
  } {
    hier::expect $label $status [list --signoff $fixtures/$variant/signoff --constraints $fixtures/$variant/constraints] $pattern
  }
  hier::expect missing_sdc 2 [list --signoff $fixtures/limit/signoff --constraints $fixtures/none] {missing}
  hier::expect missing_files 2 [list --signoff $fixtures/none --constraints $fixtures/limit/constraints] {missing}
  hier::self_test_verdict
}

set corners [dict get $options corners]
set modes [dict get $options modes]
set constraints [dict get $options constraints]

# The SDC files of a mode and those they source from the project
proc sdc_files {path} {
  set files [list $path]
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[file exists $sourced] && ![string match /* $sourced]} {
      set files [concat $files [sdc_files $sourced]]
    }
  }
  return $files
}

proc sets_clock_path_limit {files} {
  foreach path $files {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*set_max_transition\s[^#\n]*-clock_path} $text]} {
      return 1
    }
  }
  return 0
}

# Only the modes whose SDC sets a limit run
set limited {}
set read {}
foreach mode $modes {
  set sdc $constraints/nlm_top.$mode.sdc
  hier::require [list $sdc]
  set files [sdc_files $sdc]
  set read [concat $read $files]
  if {[sets_clock_path_limit $files]} {
    lappend limited $mode
  }
}
if {![llength $limited]} {
  puts "clock_slew: NOT APPLICABLE: [join [lsort -unique $read] {, }] set no set_max_transition -clock_path, so no clock-path slew limit applies"
  exit 0
}

# Several corners or modes: one session each
if {[llength $corners] != 1 || [llength $limited] != 1} {
  hier::figure "modes with a clock-path limit: [join $limited {, }]"
  set misses [hier::sessions $options $corners $limited]
  hier::finish $misses "clock-path slew within the SDC's limit at [join $corners {, }] in [join $limited {, }]"
}
set modes $limited

# The limits as the SDC sets them: {clock {rise value fall value}}
set limits {}
rename set_max_transition hier_set_max_transition
proc set_max_transition {args} {
  global limits
  set words $args
  set flags {}
  while {[string match -* [lindex $words 0]]} {
    set words [lassign $words flag]
    lappend flags $flag
  }
  lassign $words value objects
  if {"-clock_path" in $flags} {
    sta::parse_clk_cell_port_args $objects clocks cells ports
    set sides {rise fall}
    if {"-rise" in $flags && "-fall" ni $flags} { set sides rise }
    if {"-fall" in $flags && "-rise" ni $flags} { set sides fall }
    foreach clock $clocks {
      foreach side $sides {
        dict set limits [get_name $clock] $side $value
      }
    }
  }
  uplevel 1 [list hier_set_max_transition {*}$args]
}

# Pins of a clock's network, from its sources through wires and
# combinational arcs (buffers, inverters, gates and muxes) to the register
# clock pins, where the walk stops.
proc clock_network {clock} {
  set found {}
  set queue [get_property [get_clocks $clock] sources]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $found $name]} continue
    dict set found $name $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set next [$edge to_pin]
        if {[$edge role] in {wire combinational} && [sta::is_clock $next]} {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $found
}

hier::guard {
  set tiles [hier::load_flat [dict get $options signoff] $constraints $corners $modes [dict get $options top]]
  if {![dict size $limits]} {
    hier::cannot "the $modes SDC sets no set_max_transition -clock_path once read"
  }
  sta::worst_slack_cmd max
  set missing [lmap pin [hier::unannotated] {expr {[sta::is_clock $pin] ? $pin : [continue]}}]
  if {[llength $missing]} {
    hier::cannot "[llength $missing] clock-network drivers lack parasitics, such as [hier::names [lrange $missing 0 2]]"
  }

  set misses {}
  set checked 0
  dict for {clock sides} $limits {
    set worst 0.0
    set worst_pin ""
    dict for {name pin} [clock_network $clock] {
      incr checked
      dict for {side limit} $sides {
        set slew [get_property $pin slew_max_$side]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $limit} {
          lappend misses [format "%s %s slew %.3f ns over %.3f" $name $side $slew $limit]
        }
      }
    }
    hier::figure [format "%s %s %s: limit %s, worst slew %.3f ns at %s" $corners $modes $clock \
      [join [lmap {side value} $sides {format "%s %.3f" $side $value}] {, }] $worst $worst_pin]
  }
}
hier::finish $misses "$corners $modes: $checked clock-network pins of [join [dict keys $limits] {, }]"
