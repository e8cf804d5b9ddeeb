set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] report.tcl]

# a placed DEF, or a netlist with its top module and Liberty
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(SCAN_INPUT_LEFS)]} {
  lappend lefs {*}$::env(SCAN_INPUT_LEFS)
}
set libs {}
if {[info exists ::env(SCAN_INPUT_DEF)]} {
  set design $::env(SCAN_INPUT_DEF)
} elseif {[info exists ::env(SCAN_INPUT_NETLIST)] && [info exists ::env(SCAN_INPUT_TOP)]} {
  set design $::env(SCAN_INPUT_NETLIST)
  if {[info exists ::env(SCAN_INPUT_LIBERTY)]} {
    set libs $::env(SCAN_INPUT_LIBERTY)
  }
} else {
  report 0 "read: SCAN_INPUT_DEF names no DEF, nor SCAN_INPUT_NETLIST and SCAN_INPUT_TOP a netlist"
  finish
}
foreach file [concat $lefs $libs $design] {
  if {![file readable $file]} {
    report 0 "read: $file is missing"
    finish
  }
}
if {[catch {
  foreach file $lefs {
    read_lef $file
  }
  foreach file $libs {
    read_liberty $file
  }
  if {[info exists ::env(SCAN_INPUT_DEF)]} {
    read_def $design
  } else {
    read_verilog $design
    link_design $::env(SCAN_INPUT_TOP)
  }
} message]} {
  report 0 "read: $design: $message"
  finish
}
set block [ord::get_db_block]
set level [$block getName]

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] && [$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}
}]]
if {![llength $ports]} {
  report 0 "read: $level in $design has no scan_in port"
  finish
}
puts "$level from $design: [llength $ports] scan inputs"

proc signal_pins {master direction} {
  lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction ? $mterm : [continue]}
  }
}

# In func the scan enable is 0, so a scan flop's SI is not selected and a path that
# ends there carries no data. A cluster's scan_in pin is followed by the cluster's
# own run of this check, and a scan_out port ends a chain without flops.
foreach port $ports {
  set ends {}
  set handed {}
  set passes 0
  set wrong {}
  set seen {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {$name eq $port} continue
      if {[string match {scan_out\[*\]} $name] && [$bterm getIoType] eq "OUTPUT"} {
        lappend ends $name
      } else {
        lappend wrong "port $name"
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
        lappend ends "[$inst getName]/$pin"
        lappend handed "[$inst getName]/$pin, left to the [$master getName] check"
      } elseif {$pin eq "SI" && [$master isSequential] && [$master findMTerm SE] ne "NULL"} {
        lappend ends "[$inst getName]/$pin"
      } elseif {![$master isBlock] && ![$master isSequential] && [llength [signal_pins $master INPUT]] == 1 \
          && [llength [signal_pins $master OUTPUT]] == 1} {
        incr passes
        lappend nets [[$inst findITerm [[lindex [signal_pins $master OUTPUT] 0] getName]] getNet]
      } else {
        lappend wrong "$pin of [$inst getName] ([$master getName])"
      }
    }
  }

  if {[llength $wrong]} {
    set others [expr {[llength $wrong] > 1 ? ", and [expr {[llength $wrong] - 1}] other pins" : ""}]
    report 0 "$port: reaches [lindex $wrong 0]$others"
  } elseif {![llength $ends]} {
    report 1 "$port: no load, which is allowed only where the RTL leaves the input unread"
  } else {
    report 1 [join [concat [list "$port: [llength $ends] scan data pins (through $passes buffers and inverters)"] $handed] {, }]
  }
}

finish
