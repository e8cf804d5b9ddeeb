# Paths from scan_en in shift, with the level's constraints as sign-off reads them: every
# scan flop's SE pin, every clock gate's test enable and, at the top, every cluster's
# scan_en pin must be the endpoint of a timed setup path and a timed hold path from the
# port, so that sign-off holds scan_en to its shift budget. Run in sta:
#   SCAN_ENABLE_TOP, SCAN_ENABLE_NETLIST, SCAN_ENABLE_SDC and, at the top,
#   SCAN_ENABLE_BLOCK_LIBS (the cluster's slow view).
source [file join [file dirname [info script]] report.tcl]

foreach name {SCAN_ENABLE_TOP SCAN_ENABLE_NETLIST SCAN_ENABLE_SDC} {
  if {![info exists ::env($name)]} {
    report 0 "settings: $name is not set"
    finish
  }
}
set top $::env(SCAN_ENABLE_TOP)
set netlist $::env(SCAN_ENABLE_NETLIST)
set sdc $::env(SCAN_ENABLE_SDC)
set block_libs [expr {[info exists ::env(SCAN_ENABLE_BLOCK_LIBS)] ? $::env(SCAN_ENABLE_BLOCK_LIBS) : {}}]
foreach file [concat $netlist $sdc $block_libs] {
  if {![file readable $file]} {
    report 0 "read: no file $file"
    finish
  }
}

# the slow corner's libraries; a path exists or not whatever the corner
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  foreach file $block_libs {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $top
  set ::SIGNOFF_MODE shift
  read_sdc $sdc
} message]} {
  report 0 "read: $message"
  finish
}

# the pins that scan_en must reach
set enables {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $cell] || [string match ICG* $cell]} {
    dict set enables [get_full_name $pin] $cell
  }
}
foreach pin [get_pins -quiet -hierarchical */scan_en] {
  dict set enables [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
}
set flops [llength [lsearch -all -glob [dict values $enables] SDF*]]
set gates [llength [lsearch -all -glob [dict values $enables] ICG*]]
set blocks [expr {[dict size $enables] - $flops - $gates}]
puts "$top in shift: [dict size $enables] pins, $flops scan flops, $gates clock gates, $blocks blocks"
if {!$flops} {
  report 0 "read: $top has no scan flop"
  finish
}

foreach {kind delay} {setup max hold min} {
  set reached {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set reached [get_full_name [get_property $path endpoint]] 1
  }
  set missed [lmap pin [dict keys $enables] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
  set text [format "shift %s: scan_en reaches %d of %d pins (%d scan flops, %d clock gates, %d blocks)" \
    $kind [expr {[dict size $enables] - [llength $missed]}] [dict size $enables] $flops $gates $blocks]
  if {[llength $missed]} {
    append text ", none at [lindex $missed 0] ([dict get $enables [lindex $missed 0]])"
  }
  report [expr {![llength $missed]}] $text
}
finish
