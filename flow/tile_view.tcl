# Timing view of the tile, for one corner and mode in a session of its own
#
# write_timing_model gives the view's setup and hold arcs as scalars, timed
# at the input slew of the session and without the SDC's derates. We write
# the view at a fixed input slew, bound every data input to that slew with
# the pin's max_transition, and then replace each check arc with the value
# that the derated tile gives. The top applies its own derates to the delay
# arcs, but never to check arcs.

# Input slews of the views
# The slow and typical views are timed at the bound, which is the worst slew
# that the top may deliver. The fast view is timed at zero slew, the
# smallest data delay, which gives the hold arcs their largest value. The
# clock pin gets the slew that the top's tile clock buffers gave in record 019
# (0.065 to 0.067 ns at slow, 0.026 to 0.029 at fast, typical between them).
set view_slew_bound 0.25
set view_clock_slew {slow 0.066 typ 0.045 fast 0.028}

proc write_tile_view {corner path} {
  global view_slew_bound view_clock_slew
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set data [get_ports -filter "direction == input" {col_in_* chain_in_* ret_in_* rst_n tile_id* scan_* test_mode}]

  set slew [expr {$corner eq "fast" ? 0.0 : $view_slew_bound}]
  set_input_transition $slew $data
  set_input_transition [dict get $view_clock_slew $corner] [get_ports clk]
  write_timing_model -library_name [file rootname [file tail $path]] -cell_name nlm_tile $path

  # Check arcs of the derated tile
  # With an input delay of zero, no uncertainty and the outputs left out,
  # an input's setup slack is the period less the setup arc, and its hold
  # slack is the hold arc negated. Without derates these values equal
  # write_timing_model's own to the picosecond.
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_delay 0 -clock $clock $data
  set_false_path -to [all_outputs]
  set arcs {}
  foreach port $data {
    # A port held by case analysis has no arcs, and its slack reads zero.
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} continue
    set name [get_full_name $port]
    foreach {type side factor offset} [list setup_rising max -1 $period hold_rising min -1 0] {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {$slack eq "INF" || abs($slack) > 1e20} continue
        dict set arcs $name $type $edge [expr {$offset + $factor * $slack}]
      }
    }
  }

  # Rewrite the check arcs and add the slew bound
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set pin ""
  set type ""
  set edge ""
  set replaced 0
  set bounded [lmap port $data {get_full_name $port}]
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*(bus|cell)\(} $line]} {
      set pin ""
    } elseif {[regexp {timing_type\s*:\s*(\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)values\("[-0-9.eE]+"\);} $line -> indent]} {
      if {![dict exists $arcs $pin $type $edge]} {
        utl::error FLW 70 "$path: $pin has a $type $edge arc that the derated tile does not time"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $arcs $pin $type $edge]]
      dict unset arcs $pin $type $edge
      incr replaced
    }
    lappend output $line
    if {[regexp {^(\s*)capacitance\s*:} $line -> indent] && $pin in $bounded} {
      lappend output [format {%smax_transition : %.3f;} $indent $view_slew_bound]
    }
  }
  dict for {name types} $arcs {
    dict for {type edges} $types {
      if {[dict size $edges]} {
        utl::error FLW 71 "$path: the derated tile times $type at $name, which the view has no arc for"
      }
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "$path: $replaced check arcs from the derated tile, inputs bounded to $view_slew_bound ns"
}
