# Common to the hierarchy checks: arguments, verdict, self-test runs and the flat session

namespace eval hier {
  variable home [file dirname [file normalize [info script]]]
  variable name ""
  variable folder ""
  variable script ""
  variable cases {}
  variable platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  variable sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  variable sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

  # Corner names as sign-off writes them, and the memory's view for each
  variable corners {
    slow {name slow_1p08V_125C sram slow_1p08V_125C}
    fast {name fast_1p32V_m40C sram fast_1p32V_m55C}
  }
}

# Arguments
# The launcher line at the top of each check passes its arguments in
# HIER_ARGS, one word a line, because sta and openroad take none of their own.
proc hier::start {check path defaults} {
  variable name $check
  variable script [file normalize $path]
  variable folder build/hier/$check
  if {[info exists ::env(HIER_FOLDER)]} {
    set folder $::env(HIER_FOLDER)
  }
  set options [dict merge $defaults {self-test 0}]
  set words {}
  if {[info exists ::env(HIER_ARGS)] && $::env(HIER_ARGS) ne ""} {
    set words [split [string trimright $::env(HIER_ARGS) "\n"] "\n"]
  }
  while {[llength $words]} {
    set words [lassign $words word]
    if {$word in {--help -h}} {
      puts "usage: [file tail $script] \[--self-test\] [join [lmap {key value} $defaults {format {[--%s %s]} $key $value}]]"
      exit 0
    }
    if {$word eq "--self-test"} {
      dict set options self-test 1
      continue
    }
    if {![regexp {^--(.+)$} $word -> key] || ![dict exists $defaults $key]} {
      cannot "unknown argument '$word'"
    }
    if {![llength $words]} {
      cannot "--$key needs a value"
    }
    set words [lassign $words value]
    dict set options $key $value
  }
  return $options
}

# Verdict
# Exit 0 on a pass, 1 on a miss, 2 when the check cannot run.
proc hier::figure {text} {
  puts "  $text"
}

proc hier::cannot {reason} {
  variable name
  puts "$name: CANNOT RUN: $reason"
  exit 2
}

proc hier::finish {misses summary} {
  variable name
  if {[llength $misses]} {
    foreach miss [lrange $misses 0 19] {
      puts "  miss: $miss"
    }
    if {[llength $misses] > 20} {
      puts "  ... [expr {[llength $misses] - 20}] more"
    }
    puts "$name: FAIL, [llength $misses] misses: $summary"
    exit 1
  }
  puts "$name: PASS: $summary"
  exit 0
}

# Runs the body, and turns any Tcl error in it into a check that cannot run.
proc hier::guard {body} {
  if {[catch {uplevel 1 $body} message]} {
    cannot [lindex [split $message "\n"] 0]
  }
}

# Self-test
# Each case runs the check again in a session of its own and compares its
# exit status with the one expected.
proc hier::tool {} {
  if {[info commands ::ord::get_db] ne ""} {
    return openroad
  }
  return sta
}

proc hier::run_child {arguments log {folder ""}} {
  variable script
  set words [join $arguments "\n"]
  set status 0
  set environment [list HIER_ARGS=$words]
  if {$folder ne ""} {
    lappend environment HIER_FOLDER=$folder
  }
  if {[catch {exec env {*}$environment [tool] -no_init -no_splash -threads 4 -exit $script > $log 2>@1} message details]} {
    set code [dict get $details -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "could not start the check: $message"
    }
    set status [lindex $code 2]
  }
  return $status
}

# A pattern, where given, must also appear in the case's output, so that a
# bad input fails for the reason it was made for.
proc hier::expect {label status arguments {pattern ""}} {
  variable name
  variable cases
  set folder build/hier/selftest/$name
  file mkdir $folder
  set log $folder/$label.log
  set got [run_child $arguments $log $folder/$label]
  set summary [last_line $log]
  set ok [expr {$got == $status}]
  if {$pattern ne ""} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -- $pattern $text]} {
      set ok 0
      append summary " (no '$pattern' in the output)"
    }
  }
  lappend cases [list $label $ok]
  puts [format "  %-22s expected %d, got %d: %s" $label $status $got $summary]
  return $ok
}

proc hier::last_line {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lindex $lines end]
}

proc hier::self_test_verdict {} {
  variable name
  variable cases
  set failed [lmap case $cases {expr {[lindex $case 1] ? [continue] : [lindex $case 0]}}]
  if {[llength $failed]} {
    puts "$name self-test: FAIL: [join $failed {, }]"
    exit 1
  }
  puts "$name self-test: PASS: [llength $cases] cases"
  exit 0
}

proc hier::python {} {
  if {[info exists ::env(PYTHON_EXE)]} {
    return $::env(PYTHON_EXE)
  }
  return python3
}

proc hier::make_fixtures {kind folder} {
  variable home
  exec [python] $home/fixtures.py $kind $folder
}

proc hier::require {paths} {
  set missing [lmap path $paths {expr {[file exists $path] ? [continue] : $path}}]
  if {[llength $missing]} {
    cannot "missing [join $missing {, }]"
  }
}

# Flat session
# Both levels' final netlists are linked under the top, each tile instance
# gets the tile's parasitics under its own path, and the top's SDC of the mode
# is read with the tree marked as built. As in sign-off, the top's
# parasitics are read before the SDC, so that the port budgets count from the
# clock arrivals of the layout, and again after it, because a load set after
# read_spef is timed wrongly until the SPEF is read again. The tiles' are
# read once, after the SDC: read twice, a tile's delays came out up to
# 0.6 ns longer than its Liberty view's.
proc hier::load_flat {signoff constraints corner mode {top nlm_top}} {
  variable corners
  variable platform
  variable sram_views
  variable sram_master
  if {![dict exists $corners $corner]} {
    cannot "unknown corner $corner (slow or fast)"
  }
  set corner_name [dict get $corners $corner name]
  set sram_corner [dict get $corners $corner sram]
  set top_netlist $signoff/$top/layout/final.v
  set tile_netlist $signoff/nlm_tile/layout/final.v
  set top_spef $signoff/$top/parasitics/$corner_name.spef
  set tile_spef $signoff/nlm_tile/parasitics/$corner_name.spef
  set sdc $constraints/nlm_top.$mode.sdc
  set libraries [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
    $sram_views/lib/${sram_master}_$sram_corner.lib]
  require [concat $libraries $top_netlist $tile_netlist $top_spef $tile_spef $sdc]

  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design nlm_top

  set tiles [lsort [lmap cell [get_cells * -filter "ref_name == nlm_tile"] {get_full_name $cell}]]
  if {![llength $tiles]} {
    cannot "$top_netlist has no nlm_tile instance"
  }

  read_spef $top_spef

  # Sign-off sees the tiles and memories as macros and leaves them out of the
  # mean clock arrival that the port budgets count from. The SDC's helper
  # finds the registers with sta::all_registers, so while the SDC is read
  # that command returns the top's own registers only.
  # A constraint that matches nothing makes every figure doubtful, so any
  # warning while the SDC is read stops the check.
  set ::clock_tree_built 1
  rename ::sta::all_registers ::sta::every_register
  interp alias {} ::sta::all_registers {} ::hier::own_registers
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  rename ::sta::all_registers {}
  rename ::sta::every_register ::sta::all_registers
  if {$failed} {
    cannot "$sdc: $message"
  }
  if {[regexp -nocase -line {^.*warning.*$} $text line]} {
    puts -nonewline $text
    cannot "$sdc: $line"
  }

  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  set_propagated_clock [all_clocks]
  return $tiles
}

proc hier::own_registers {args} {
  set pins [sta::every_register {*}$args]
  if {$args ne "-clock_pins"} {
    return $pins
  }
  set top [sta::top_instance]
  return [lmap pin $pins {
    set instance [$pin instance]
    if {[$instance parent] ne $top || [get_property [$instance liberty_cell] is_memory]} continue
    set pin
  }]
}

# Drivers without parasitics, from the annotation report, as pins. A driver
# whose net reaches no load is left out: the tree builder's dummy loads are
# such. A partly annotated driver counts, since some of its loads are then
# timed without their wire.
proc hier::unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "part"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::get_port_pin_error pin $name]
      if {$section eq "part" || [loaded $pin]} {
        lappend drivers $pin
      }
    }
  }
  return $drivers
}

proc hier::loaded {pin} {
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ![get_property $other is_hierarchical]} {
      set found 1
    }
  }
  $connected finish
  return $found
}

proc hier::names {pins} {
  return [lmap pin $pins {get_full_name $pin}]
}

# Reruns the check once for each corner and mode, shows the figures of each
# session and returns their misses.
proc hier::sessions {options corners modes} {
  variable folder
  file mkdir $folder
  set misses {}
  foreach corner $corners {
    foreach mode $modes {
      set arguments {}
      dict for {key value} $options {
        if {$key ni {self-test corners modes}} {
          lappend arguments --$key $value
        }
      }
      lappend arguments --corners $corner --modes $mode
      set log $folder/${corner}_$mode.log
      set status [run_child $arguments $log]
      set found 0
      set channel [open $log]
      foreach line [split [read $channel] "\n"] {
        if {[regexp {^  miss: (.*)$} $line -> miss]} {
          lappend misses "$corner $mode: $miss"
          incr found
        } elseif {[regexp {^  (\S.*)$} $line -> text]} {
          figure $text
        }
      }
      close $channel
      set summary [last_line $log]
      if {$status == 1 && !$found} {
        lappend misses "$corner $mode: $summary"
      } elseif {$status ni {0 1}} {
        regsub {^\S+: CANNOT RUN: } $summary {} reason
        cannot "$corner $mode: $reason (log in $log)"
      }
    }
  }
  return $misses
}

# Databases
# Each level's database is read into a database object of its own, so that
# one session can hold the tile and the top.
proc hier::open_block {path} {
  require [list $path]
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    cannot "$path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    cannot "$path holds no design"
  }
  return [$chip getBlock]
}

proc hier::microns {block value} {
  return [expr {double($value) / [[$block getDataBase] getDbuPerMicron]}]
}

# Standard cells as counted for area: every CORE class but spacers, which
# are the filler and decap cells.
proc hier::is_counted {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && [string match CORE* $type] && $type ne "CORE_SPACER"}]
}

proc hier::area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Spare list: one line a spare cell, 'instance cell x_um y_um cluster', with
# comment lines starting with #. Returns the cell of each instance.
proc hier::read_spares {path} {
  require [list $path]
  set listed {}
  set channel [open $path]
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![regexp {^spare_c\d+_[a-z0-9]+_\d+$} [lindex $fields 0]]
        || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      close $channel
      cannot "$path:$number: not 'instance cell x_um y_um cluster' with a spare_cNN name"
    }
    if {[dict exists $listed [lindex $fields 0]]} {
      close $channel
      cannot "$path:$number: [lindex $fields 0] is listed twice"
    }
    dict set listed [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  if {![dict size $listed]} {
    cannot "$path lists no spare cell"
  }
  return $listed
}

# Layout fixtures, read from their DEF into databases for the self-tests, in
# a session of their own to keep the readers' messages out of the output.
# The shifted top is the good one with a tile whose east pin col_out_data[2]
# lies one track above its west partner.
proc hier::layout_fixtures {folder} {
  variable platform
  variable sram_views
  variable sram_master
  make_fixtures layout $folder
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $sram_views/lef/$sram_master.lef]
  set script {}
  foreach {design def tile_lef} {
    tile_good tile_good nlm_tile.lef
    tile_dense tile_dense nlm_tile.lef
    tile_hold tile_hold nlm_tile.lef
    top_good top_good nlm_tile.lef
    top_dense top_dense nlm_tile.lef
    top_gap top_gap nlm_tile.lef
    top_row top_row nlm_tile.lef
    top_overlap top_overlap nlm_tile.lef
    top_shifted top_good nlm_tile_shifted.lef
    top_spares top_spares nlm_tile.lef
    top_spares_dense top_spares_dense nlm_tile.lef
  } {
    lappend script "set db \[odb::dbDatabase_create\]"
    foreach lef [concat $lefs $folder/$tile_lef] {
      lappend script "odb::read_lef \$db $lef"
    }
    lappend script "odb::read_def \[\$db getTech\] $folder/$def.def" "odb::write_db \$db $folder/$design.odb"
  }
  set channel [open $folder/read.tcl w]
  puts $channel [join $script "\n"]
  close $channel
  exec openroad -no_init -no_splash -exit $folder/read.tcl > $folder/read.log 2>@1
}
