# The synthesized netlist of the revision with starvation priority, given the scan
# flops and chains of the routed base revision, so that only the changed logic differs
# from the base when the layout takes it on.
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl

set enable [[$block findBTerm scan_en] getNet]

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_${pin}_scan"]
    $term connect $net
  }
  return $net
}

proc source_net {kind args} {
  switch $kind {
    flop {
      set inst [$::block findInst [lindex $args 0]]
      if {$inst eq "NULL"} {
        error "scan source [lindex $args 0] is not in the netlist"
      }
      return [output_net $inst QN]
    }
    port {
      return [[$::block findBTerm [lindex $args 0]] getNet]
    }
    pin {
      return [output_net [$::block findInst [lindex $args 0]] [lindex $args 1]]
    }
  }
  error "unknown scan source $kind"
}

# a flop of another master, with its functional pins on the same nets
proc replace_master {inst master} {
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set channel [open $::env(SCAN_MAP)]
set records [split [string trim [read $channel]] \n]
close $channel

# spare cells as the base has them, each group's inputs on its tie cell
set spares 0
foreach record $records {
  if {[lindex $record 0] ne "spare"} continue
  lassign $record kind name master clock
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  regexp {^(spare[0-9]+)_} $name -> group
  if {[string match *_tie $name]} {
    [output_term $inst] connect [odb::dbNet_create $block ${group}_low]
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    switch [[$term getMTerm] getName] {
      CLK {$term connect [[$block findBTerm $clock] getNet]}
      SE - SI {}
      default {$term connect [$block findNet ${group}_low]}
    }
  }
  incr spares
}
puts "spare cells: $spares"

# the flops first, so that every source has its net
set flops 0
foreach record $records {
  if {[lindex $record 0] ne "flop"} continue
  lassign $record kind name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of the base revision is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    set inst [replace_master $inst $master]
  }
  [$inst findITerm SE] connect $enable
  incr flops
}

foreach record $records {
  set kind [lindex $record 0]
  switch $kind {
    flop {
      set inst [$block findInst [lindex $record 1]]
      [$inst findITerm SI] connect [source_net {*}[lrange $record 3 end]]
    }
    port {
      set bterm [$block findBTerm [lindex $record 1]]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect [source_net {*}[lrange $record 2 end]]
      scan_drop_unread $old
    }
    pin {
      set term [[$block findInst [lindex $record 1]] findITerm [lindex $record 2]]
      set old [$term getNet]
      $term disconnect
      $term connect [source_net {*}[lrange $record 3 end]]
      if {$old ne "NULL"} {
        scan_drop_unread $old
      }
    }
  }
}

set new {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend new [$inst getName]
  }
}
puts "scan flops as in the base: $flops; flops without scan: [llength $new] ([join $new {, }])"
write_verilog $::env(ECO_TARGET)
