# One corner's and one mode's timing view of the routed tile
source flow/common.tcl
source flow/tile_view.tcl
set ::clock_tree_built 1
set ::timing_views 1
set stage $::env(HANDOFF_STAGE)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff build/handoff/nlm_tile

set library(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set library(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $platform/lib/$library($corner)
read_db $build/$stage.odb

# With timing_views set, the SDC keeps scan_en held and leaves out the ports'
# driving cell, which the model would otherwise count into every arc from clk.
read_constraints $mode
read_spef $handoff/nlm_tile_$corner.spef

# The session holds this corner alone: with several corners loaded,
# write_timing_model gives every view the slow corner's clock-to-output.
set name nlm_tile_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
write_tile_view $corner $handoff/$name.lib

# Reset arc of the shift view
# In shift mode the top passes its rst_n port through the bypass to the
# tiles and times it with set_max_delay -ignore_clock_latency, as an
# asynchronous input. The view's recovery arc would take credit for the
# tile's clock insertion (1.1 ns at slow), which the exception leaves out, so
# this arc alone is timed with an ideal clock. Elsewhere it is pessimistic.
if {$mode eq "shift"} {
  set clock [get_clocks clk]
  unset_propagated_clock $clock
  set port [get_ports rst_n]
  set period [get_property $clock period]
  set file [open $handoff/$name.lib]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$pin eq "rst_n" && $type eq "setup_rising" && [regexp {^(\s*)values\(} $line -> indent]} {
      set slack [get_property $port slack_max_$edge]
      if {$slack eq "INF" || abs($slack) > 1e20} {
        utl::error FLW 72 "$name.lib: rst_n has a $edge recovery arc that the ideal clock does not time"
      }
      set line [format {%svalues("%.5f");} $indent [expr {$period - $slack}]]
      incr replaced
    }
    lappend output $line
  }
  if {!$replaced} {
    utl::error FLW 73 "$name.lib has no setup arc on rst_n"
  }
  set file [open $handoff/$name.lib w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "$name.lib: $replaced rst_n arcs with an ideal clock"
}

# The top's tree and checks take the tile's insertion delay from the view.
set file [open $handoff/$name.lib]
set text [read $file]
close $file
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![string match "*timing_type : $type;*" $text]} {
    utl::error FLW 63 "$name.lib has no $type on clk"
  }
}
