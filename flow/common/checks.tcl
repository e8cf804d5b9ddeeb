set corners {slow}
set keep_case_analysis 1
set failures {}

# queries in the constraints that match nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::unmatched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set checked 1
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
        if {$word eq "-of_objects"} {
          set checked 0
        }
      } elseif {$word eq "-quiet"} {
        set checked 0
        lappend options $word
      } elseif {[string index $word 0] eq "-"} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {$checked} {
      foreach pattern $patterns {
        if {![llength [::unmatched_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    ::unmatched_COMMAND {*}$args
  }]
}
set level_setup [file dirname [info script]]/../$::env(LEVEL)/setup.tcl
if {[file exists $level_setup]} {
  source $level_setup
} else {
  source [file dirname [info script]]/setup.tcl
}
foreach command $queries {
  rename $command {}
  rename ::unmatched_$command $command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# every endpoint constrained
set text ""
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  puts $text
  lappend failures "check_setup is not clean"
}

# macros placed inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other a0 b0 a1 b1} $boxes {
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
if {[catch {check_placement} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins are unconnected"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed on $::env(STAGE_IN)"
}
puts "checks passed on $::env(STAGE_IN)"
