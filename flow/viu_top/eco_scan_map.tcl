# The scan connections of the routed base revision, by flop, port and cluster pin, so
# that the revision with starvation priority can be built with the same chains and
# compared with the base register by register.
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/viu_top/chains.tcl

# the flop output, input port or cluster pin behind a scan net, past buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop [$inst getName]]
    }
    if {[pass_cell $inst] eq "" || [[$inst getMaster] getName] ni $::scan_pass_masters} {
      error "scan net [$net getName] is driven by [$inst getName], which is no buffer"
    }
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set net [$input getNet]
  }
  error "scan path through [$net getName] is too long"
}

# only buffers may stand on a scan path, since an inverter would change its polarity
set scan_pass_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      lappend scan_pass_masters [$master getName]
    }
  }
}

set map [open $::env(SCAN_MAP) w]

# spare cells, which the revision keeps as the base has them: tie cells first, then
# gates and flops, each flop with the clock port of its tree
set hclk_flops [dict create]
foreach cell [all_registers -clock hclk -edge_triggered -cells] {
  dict set hclk_flops [get_full_name $cell] 1
}
set spares [lmap inst [$block getInsts] {expr {[string match spare* [$inst getName]] ? $inst : [continue]}}]
foreach inst [lsort -command {apply {{a b} {expr {[string match *_tie [$b getName]] - [string match *_tie [$a getName]]}}}} $spares] {
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [expr {[dict exists $hclk_flops [$inst getName]] ? "hclk" : "clk"}]
  }
  puts $map [list spare [$inst getName] [[$inst getMaster] getName] $clock]
}

set flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [[$inst getMaster] isBlock]} continue
  puts $map [list flop [$inst getName] [[$inst getMaster] getName] {*}[scan_source [$si getNet]]]
  incr flops
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $map [list port [$bterm getName] {*}[scan_source [$bterm getNet]]]
  }
}
foreach inst [insts_of viu_cluster u_cluster*] {
  foreach term [$inst getITerms] {
    if {[string match scan_in* [[$term getMTerm] getName]]} {
      puts $map [list pin [$inst getName] [[$term getMTerm] getName] {*}[scan_source [$term getNet]]]
    }
  }
}
close $map
puts "scan map: $flops flops"
