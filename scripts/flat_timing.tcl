source [file join [file dirname [info script]] report.tcl]

proc setting {name} {
  if {![info exists ::env($name)]} {
    report 0 "settings: $name is not set"
    finish
  }
  return $::env($name)
}

set top [setting TIMING_TOP]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set netlists [setting TIMING_NETLISTS]
set spef [setting TIMING_SPEF]
set blocks [setting TIMING_BLOCKS]
set sdc [setting TIMING_SDC]
set skew_limit [setting TIMING_SKEW_LIMIT]
set loop_skew_limit [setting TIMING_LOOP_SKEW_LIMIT]
set loop_slack [setting TIMING_LOOP_SLACK]
set timer_model [setting TIMER_MODEL]
set scene "$mode $corner"

foreach file [concat $netlists [list $spef $sdc $timer_model] [dict values $blocks]] {
  if {![file readable $file]} {
    report 0 "read $scene: no file $file"
    finish
  }
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# the timer computes delays as sign-off's does (make timer-model-test)
source $timer_model

# every level as its netlist, each copy of a block with its own parasitics
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -hier $top]} {
  report 0 "read $scene: $top does not link"
  finish
}
read_spef $spef
set copies {}
dict for {block block_spef} $blocks {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    report 0 "read $scene: no instance of $block in $top"
    finish
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $block_spef
    lappend copies [get_full_name $instance]
  }
}

# the level's own constraints, with clocks propagated as after the tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "$scene: [join $netlists {, }] with $spef"
dict for {block block_spef} $blocks {
  puts "$scene: $block as [join $copies {, }] with $block_spef"
}

# A driver without parasitics is timed with none, so one that has loads fails the
# session: a SPEF of another layout or a wrong instance path shows here.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend loaded $name
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set examples [expr {[llength $loaded] ? " ([join [lrange $loaded 0 2] {, }])" : ""}]
report [expr {![llength $loaded]}] "parasitics $scene: [llength $loaded] drivers with loads lack them$examples,\
  $unloaded drivers without loads left out"

# setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
report [expr {$setup >= 0}] [format "setup %s: WNS %.1f ps, TNS %.1f ps" $scene $setup [total_negative_slack -max]]
report [expr {$hold >= 0}] [format "hold %s: WNS %.1f ps, TNS %.1f ps" $scene $hold [total_negative_slack -min]]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# The clock tree is the same in both modes, so skew and the loop are judged in func.
if {$mode ne "func"} {
  finish
}

# mean of the early and late arrival at each register and SRAM clock pin
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {pins} {
  set times {}
  foreach pin $pins {
    lappend times [list [arrival $pin] [get_full_name $pin]]
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] early first
  lassign [lindex $times end] late last
  list [expr {$late - $early}] $first $early $last $late
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  set srams 0
  foreach pin $pins {
    if {[get_property [get_property [get_property $pin instance] liberty_cell] is_memory]} {
      incr srams
    }
  }
  if {![llength $pins]} {
    report 0 "skew $name $corner: no register clock pins"
    continue
  }
  if {[catch {spread $pins} result]} {
    report 0 "skew $name $corner: $result"
    continue
  }
  lassign $result skew first early last late
  report [expr {$skew <= $skew_limit}] [format "skew %s %s: %.1f ps over %d clock pins with %d of SRAMs,\
    %s at %.1f ps to %s at %.1f ps, at most %s ps" $name $corner $skew [llength $pins] $srams $first $early $last $late $skew_limit]
}

if {![llength $copies]} {
  finish
}

# Loop registers of each copy: those that drive its request ports, and those that
# the grant reaches.
set loop_pins {}
foreach copy $copies {
  set launch($copy) {}
  set ports [get_pins [list $copy/req_valid "$copy/req_addr\[*\]" $copy/req_final]]
  foreach cell [get_fanin -to $ports -startpoints_only -only_cells] {
    if {[string match $copy/* [get_full_name $cell]]} {
      lappend launch($copy) $cell
    }
  }
  set capture($copy) {}
  foreach cell [get_fanout -from [get_pins $copy/req_grant] -endpoints_only -only_cells] {
    if {[string match $copy/* [get_full_name $cell]]} {
      lappend capture($copy) $cell
    }
  }
  if {![llength $launch($copy)] || ![llength $capture($copy)]} {
    report 0 "loop $corner: $copy has [llength $launch($copy)] request and [llength $capture($copy)] grant registers"
    finish
  }
  foreach cell [concat $launch($copy) $capture($copy)] {
    dict set loop_pins [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
  }
}
set loop_pins [dict values $loop_pins]

# request of each copy through the hub to the next-request select of each copy, its own too
set worst {}
foreach from $copies {
  foreach to $copies {
    set paths [find_timing_paths -path_delay max -from $launch($from) -through [get_pins $to/req_grant] -to $capture($to)]
    if {![llength $paths]} {
      report 0 "loop $corner: no path from $from through $to/req_grant"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "loop %s: %s to %s, slack %.1f ps" $corner $from $to $slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $from $to]
    }
  }
}
if {$worst ne ""} {
  lassign $worst slack from to
  report [expr {$slack >= $loop_slack}] [format "loop %s: worst pair %s to %s, slack %.1f ps, at least %s ps" \
    $corner $from $to $slack $loop_slack]
  report_checks -path_delay max -from $launch($from) -through [get_pins $to/req_grant] -to $capture($to) \
    -fields {slew capacitance fanout} -digits 1
}

if {[catch {spread $loop_pins} result]} {
  report 0 "loop skew $corner: $result"
} else {
  lassign $result skew first early last late
  report [expr {$skew <= $loop_skew_limit}] [format "loop skew %s: %.1f ps over %d registers of %d copies,\
    %s at %.1f ps to %s at %.1f ps, at most %s ps" $corner $skew [llength $loop_pins] [llength $copies] \
    $first $early $last $late $loop_skew_limit]
}
finish
