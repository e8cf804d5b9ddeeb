set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
file mkdir $results/reports
set flow_dir [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

if {![info exists corners]} {
  set corners {slow}
}
if {![info exists block_lefs]} {
  set block_lefs {}
}
if {![info exists block_libs]} {
  set block_libs {}
}

# libraries by corner
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
  if {[dict exists $block_libs $corner]} {
    foreach file [dict get $block_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach file $block_lefs {
  read_lef $file
}

# design, from the netlist or from the previous stage
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(STAGE_IN)
}

# Constraints. A stage after the tree reads them again once it has parasitics, so
# that the port budgets count from a register near the real mean clock arrival.
# scan_en is left free so that the shift paths get hold repair too.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {![info exists ::keep_case_analysis] && [llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
  }
}
read_constraints

# A port's own buffer, which buffer_ports put on a net with the port alone, stays
# through every later repair, which may otherwise remove it or join it into a chain.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept: $kept"
}

# wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# cells that no step may pick
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
