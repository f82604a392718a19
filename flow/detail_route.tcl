# Filler cells and detailed route, only on a clean global route with timing
# nearly met
source flow/common.tcl
set ::clock_tree_built 1
open_stage

set figures [open $build/reports/10_global_route.figures]
set global_figures [dict create {*}[read $figures]]
close $figures
if {[dict get $global_figures overflow] > 0} {
  utl::error FLW 40 "global route has an overflow of [dict get $global_figures overflow]"
}
if {[dict get $global_figures wns] < -$route_slack_allowance} {
  utl::error FLW 41 "setup slack at global route is [dict get $global_figures wns] ns"
}

# Plain fill cells only, since decap cells break M1.b. Placed ahead of the
# router, they come out clean.
filler_placement $fill_cells
global_connect

set_thread_count $detail_route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set route_options [list -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/11_route_drc.rpt]
detailed_route {*}$route_options

# One antenna round after routing, with the fill taken out so that diodes fit
if {[check_antennas -report_file $build/reports/11_antennas_first.txt]} {
  remove_fillers
  unset_dont_use sg13g2_antennanp
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  set_dont_use sg13g2_antennanp
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $build/reports/11_antennas.txt]

set violations 0
if {[file exists $build/reports/11_route_drc.rpt]} {
  set report [open $build/reports/11_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations $violations, antenna violations $antennas"
set figures [open $build/reports/11_detail_route.figures w]
puts $figures "violations $violations"
puts $figures "antennas $antennas"
close $figures

save_stage 11_detail_route
