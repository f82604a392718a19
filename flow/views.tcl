# Abstract and timing views of the routed tile for the top
# Each corner's timing view is written in a session of its own, because with
# several corners loaded every view gets the slow corner's clock-to-output.
source flow/common.tcl
source flow/tile_view.tcl
set ::clock_tree_built 1

# The views come from the routed tile. CI, which stops at placement, writes
# them from the placed tile instead (VIEW_SOURCE=8_detail_place) to
# synthesize the top.
set source 13_final
if {[info exists ::env(VIEW_SOURCE)]} {
  set source $::env(VIEW_SOURCE)
}

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set library(slow) sg13g2_stdcell_slow_1p08V_125C.lib
  set library(typ) sg13g2_stdcell_typ_1p20V_25C.lib
  set library(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $platform/lib/$library($corner)
  read_db $build/$source.odb
  set ::timing_views 1
  read_constraints
  source $platform/setRC.tcl
  # A routed tile is extracted, with sign-off's via resistances and the
  # corner's capacitance scale; an earlier stage's views (CI, trials of the
  # top) take placement estimates, since extraction sees no wires there.
  # Extraction alone annotates nothing: the timer reads the written SPEF.
  if {[design_is_routed]} {
    foreach {layer ohms} $via_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $build/nlm_tile_$corner.spef
    write_spef $spef
    set scale [dict merge {typ 1.0} $capacitance_scale]
    set file [open $spef]
    set text [regsub -line {^\*C_UNIT .*$} [read $file] "*C_UNIT [dict get $scale $corner] PF"]
    close $file
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  write_tile_view $corner $build/nlm_tile_$corner.lib
  exit
}

read_db $build/$source.odb
write_abstract_lef -bloat_occupied_layers $build/nlm_tile.lef

# The obstructions are widened to the whole tile on every layer that it uses,
# so that no top-level wire is routed over the tile below Metal5.
set die [[odb_block] getDieArea]
set outline [format "RECT 0 0 %.3f %.3f ;" [microns [$die xMax]] [microns [$die yMax]]]
set file [open $build/nlm_tile.lef]
set text [read $file]
close $file
set obstructions [string range $text [string first "  OBS" $text] end]
regsub -all {RECT [-0-9. ]+ ;} $obstructions $outline obstructions
set file [open $build/nlm_tile.lef w]
puts -nonewline $file "[string range $text 0 [expr {[string first "  OBS" $text] - 1}]]$obstructions"
close $file

foreach corner {slow typ fast} {
  exec env VIEW_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 flow/views.tcl \
    > $build/logs/14_views_$corner.log 2>@1
}
