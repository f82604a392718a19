#!/bin/sh
# Flat setup and hold over the top and its tile instances \
exec env HIER_ARGS="$(printf '%s\n' "$@")" sta -no_init -no_splash -threads 4 -exit "$0"

source [file join [file dirname [info script]] common.tcl]
set options [hier::start flat_timing [info script] {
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
    good 0 good {PASS}
    setup_miss 1 setup {miss: slow func: setup worst slack}
    hold_miss 1 skew {miss: fast func: hold worst slack}
    port_budget_miss 1 budget {slow func: port paths: setup -[0-9.]+ ns \(data_in to capture_in/D\)}
    reference_differs 1 reference {miss: slow func: clk port budgets count from capture_in/CLK, sign-off's from capture_out/CLK}
  } {
    hier::expect $label $status [list --signoff $fixtures/$variant/signoff --constraints $fixtures/$variant/constraints] $pattern
  }
  hier::expect no_parasitics 2 [list --signoff $fixtures/bare/signoff --constraints $fixtures/bare/constraints] {lack parasitics}
  hier::expect sdc_matches_nothing 2 [list --signoff $fixtures/typo/signoff --constraints $fixtures/typo/constraints] {no_such_port}
  hier::expect missing_files 2 [list --signoff $fixtures/none --constraints $fixtures/good/constraints] {missing}
  hier::expect no_signoff_constraints 2 [list --signoff $fixtures/unrecorded/signoff --constraints $fixtures/unrecorded/constraints] {missing .*effective.sdc}
  hier::self_test_verdict
}

# Registers that the input and output delays of an SDC written by write_sdc
# count from, by clock
proc references {path} {
  set found {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $line -> clock]} {
      close $channel
      error "$path: no clock in '$line'"
    }
    set pin "the clock edge"
    if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
      regexp {\-reference_pin \[get_pins ([^\s\]]+)\]} $line -> pin
    }
    dict set found $clock $pin 1
  }
  close $channel
  return [dict map {clock pins} $found {lsort [dict keys $pins]}]
}

# Worst path that starts at an input port or ends at an output port. Each
# search frees the paths of the one before, so they are read at once.
proc port_path {side} {
  set worst ""
  foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$ends -path_delay $side] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format "%.3f ns (%s to %s)" {*}$worst]
}

set corners [dict get $options corners]
set modes [dict get $options modes]

# Several corners or modes: one session each
if {[llength $corners] != 1 || [llength $modes] != 1} {
  set misses [hier::sessions $options $corners $modes]
  hier::finish $misses "setup and hold at [join $corners {, }] in [join $modes {, }]"
}

# One session
hier::guard {
  set signoff [dict get $options signoff]
  set top [dict get $options top]
  set corner_name [dict get $hier::corners $corners name]
  set tiles [hier::load_flat $signoff [dict get $options constraints] $corners $modes $top]
  set recorded $signoff/$top/timing/$modes/$corner_name/effective.sdc
  hier::require [list $recorded]
  set unannotated [hier::unannotated]

  set misses {}
  set line "$corners $modes:"
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    append line [format " %s wns %.3f tns %.3f (%d endpoints)," $check $worst $total $failing]
    if {$worst < 0} {
      lappend misses [format "%s worst slack %.3f ns, %d failing endpoints" $check $worst $failing]
    }
  }
  hier::figure "[string trimright $line ,], [llength $tiles] tiles, [llength $unannotated] loaded drivers without parasitics"
  hier::figure "$corners $modes: port paths: setup [port_path max], hold [port_path min]"

  # Port budgets
  # The flat budgets must count from the registers that sign-off counted them
  # from, or a port path could read better here than at sign-off.
  file mkdir $hier::folder
  set written $hier::folder/${corners}_$modes.sdc
  write_sdc -no_timestamp $written
  set ours [references $written]
  set theirs [references $recorded]
  foreach clock [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
    set here [expr {[dict exists $ours $clock] ? [dict get $ours $clock] : "nothing"}]
    set there [expr {[dict exists $theirs $clock] ? [dict get $theirs $clock] : "nothing"}]
    hier::figure "$corners $modes: $clock port budgets count from [join $here {, }]"
    if {$here ne $there} {
      lappend misses "$clock port budgets count from [join $here {, }], sign-off's from [join $there {, }]"
    }
  }

  # Worst paths for the record
  set report $hier::folder/${corners}_$modes.paths
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

  # Parasitics that do not reach every driver leave delays estimated, so the
  # session cannot stand for the layout.
  if {[llength $unannotated]} {
    hier::cannot "[llength $unannotated] drivers lack parasitics for some of their loads, such as [hier::names [lrange $unannotated 0 2]]"
  }
}
hier::finish $misses "$corners $modes, paths in $report"
