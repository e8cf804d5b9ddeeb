lassign $argv top out
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 4

# slow corner libraries, flops from the first threshold
foreach vt {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# the platform's crowded cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only LVT flops with a scan twin of the same output pin, so that the floorplan
# stage can swap every one. Scan flops come in there, and clock gates only
# through the RTL's wrapper.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$top ne "viu_cluster"} {
  read_rtl -blackbox viu_cluster
}
read_rtl -top $top {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/$top.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  read_sdc $::env(SYNTH_SDC)
}

# port budgets count from the mean clock arrival at the registers, which is no tree at all here
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
report_results
write_netlist $out/netlist.v
report_cell_usage -flat > $out/cells.rpt

# cell count and threshold shares
set counts [dict create L 0 R 0 SL 0]
set cells 0
set netlist [open $out/netlist.v]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*\S+_ASAP7_75t_(L|R|SL)\s} $line -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
close $netlist
set record [open $out/cell_count.txt w]
puts $record "cells $cells"
dict for {vt count} $counts {
  puts $record [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $record
