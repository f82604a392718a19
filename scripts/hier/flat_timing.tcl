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
  } {
    hier::expect $label $status [list --signoff $fixtures/$variant/signoff --constraints $fixtures/$variant/constraints] $pattern
  }
  hier::expect no_parasitics 2 [list --signoff $fixtures/bare/signoff --constraints $fixtures/bare/constraints] {lack parasitics}
  hier::expect sdc_matches_nothing 2 [list --signoff $fixtures/typo/signoff --constraints $fixtures/typo/constraints] {no_such_port}
  hier::expect missing_files 2 [list --signoff $fixtures/none --constraints $fixtures/good/constraints] {missing}
  hier::self_test_verdict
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
  set tiles [hier::load_flat [dict get $options signoff] [dict get $options constraints] $corners $modes [dict get $options top]]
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

  # Worst paths for the record
  set report $hier::folder/${corners}_$modes.paths
  file mkdir $hier::folder
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

  # Parasitics that do not reach every driver leave delays estimated, so the
  # session cannot stand for the layout.
  if {[llength $unannotated]} {
    hier::cannot "[llength $unannotated] drivers lack parasitics for some of their loads, such as [hier::names [lrange $unannotated 0 2]]"
  }
}
hier::finish $misses "$corners $modes, paths in $report"
