source flow/common.tcl

# One corner a session, as for the slice's views: with several loaded, the
# fast model would take the slow clock to output.
set corner $::env(CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
set tag [dict get $corner_tags $corner]
set handoff_dir build/handoff/$level

# The model is written from the SDC without its port drivers, which it would
# otherwise count into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
open_stage [checked_stage final]
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

read_spef $handoff_dir/${level}_$tag.spef
report_checks -path_delay min_max -group_path_count 1 -format end

write_timing_model -library_name ${level}_$corner $handoff_dir/${level}_$tag.lib

# ABSTRACT

# The abstract comes with the slow model. Every layer that the block uses is
# blocked over the die, save one pitch around each pin on it: the writer's own
# obstructions cover the pins, and a router then finds no access to them.
if {$corner eq "slow"} {
  set lef_file $handoff_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.raw
  set channel [open $lef_file.raw]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $lef_file.raw

  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set pin_shapes [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^  PIN } $line]} {
      set section pin
    } elseif {$line eq "  OBS"} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$section eq "pin" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set pitch [[$tech findLayer $pin_layer] getPitch]
      set box [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      dict lappend pin_shapes $pin_layer [odb::bloatSet $box $pitch]
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set output {}
  set section ""
  set layer ""
  foreach line $lines {
    if {$line eq "  OBS"} {
      set section obs
    } elseif {[regexp {^  END} $line]} {
      set section ""
    }
    if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer] && [dict exists $pin_shapes $layer]} {
      lappend output $line
      set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
      foreach shape [dict get $pin_shapes $layer] {
        set blocked [odb::subtractSet $blocked $shape]
      }
      foreach rect [odb::getRectangles $blocked] {
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value \
          [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $dbu}}]]
      }
      continue
    }
    if {$section eq "obs" && [regexp {^\s+RECT} $line] && [dict exists $pin_shapes $layer]} {
      continue
    }
    lappend output $line
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
}
