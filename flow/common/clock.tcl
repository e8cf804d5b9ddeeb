# Clock pins of the macros whose master matches the pattern leave the tree
# builder's macro tree and join the register tree afterwards. Hardened blocks stay
# on the macro tree, which allows for their own insertion delay.
proc detach_macro_clocks {{pattern fakeram7_*}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isClocked] && [[$iterm getMTerm] getName] ne "clk"} continue
      set registers {}
      foreach peer [$net getITerms] {
        set master [[$peer getInst] getMaster]
        if {$peer ne $iterm && [$peer isInputSignal] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
          lappend registers [$peer getInst] [[$peer getMTerm] getName]
        }
      }
      $iterm disconnect
      lappend detached $iterm $registers
    }
  }
  return $detached
}

# Each detached pin goes on the branch one buffer above the leaf of the nearest register
# that shared its clock net. The SRAM then leads its registers by a stage, which covers
# part of its 50 ps hold time on every input.
proc attach_macro_clocks {detached} {
  foreach {iterm registers} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach {inst pin} $registers {
      lassign [$inst getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$best eq ""} {
      error "no register shares the clock of [[$iterm getInst] getName]"
    }
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
    if {[llength $inputs] == 1 && [[$driver getMaster] findMTerm GCLK] eq "NULL"} {
      set net [lindex $inputs 0]
    }
    $iterm connect $net
  }
}

# The registers behind the given ports get a branch of their own: one to three
# buffers from one of the three nets above their leaf, whichever reaches them
# nearest to lead ps ahead of the mean arrival that the port budgets count from.
# That pays back the clock derate on port paths too short to carry it.
proc lead_port_registers {ports clock lead corner} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [get_fanin -to $ports -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  set target [expr {[mean_clock_arrival $clock $corner] - $lead}]

  # candidate branches above the leaf
  set leaf [[[lindex $registers 0] findITerm CLK] getNet]
  set master [[net_driver $leaf] getMaster]
  set branches {}
  set upper [net_driver $leaf]
  while {[llength $branches] < 3 && $upper ne "NULL" && [[$upper getMaster] findMTerm GCLK] eq "NULL"} {
    set net [net_input $upper]
    lappend branches $net
    set upper [net_driver $net]
  }

  # registers on a net of their own, placed among them
  set tail [odb::dbNet_create $block clknet_lead]
  $tail setSigType CLOCK
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] px py
    incr x $px
    incr y $py
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $tail
  }
  set place [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]

  set sink [get_pins [get_full_name [lindex $registers 0]]/CLK]
  set best {}
  foreach branch $branches {
    for {set length 1} {$length <= 3} {incr length} {
      set chain [lead_chain $branch $tail $master $length $place]
      estimate_parasitics -placement
      with_output_to_variable text {report_arrival -scene $corner $sink}
      regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late
      set arrival [expr {($early + $late) / 2}]
      if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $branch $length $arrival]
      }
      foreach inst $chain {
        set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
        odb::dbInst_destroy $inst
        if {$net ne $tail} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  lassign $best error branch length arrival
  lead_chain $branch $tail $master $length $place
  return [format "%d registers at %.1f ps behind %d buffers, target %.1f ps" [llength $registers] $arrival $length $target]
}

proc lead_chain {branch tail master length place} {
  set block [ord::get_db_block]
  set chain {}
  set net $branch
  for {set i 0} {$i < $length} {incr i} {
    set inst [odb::dbInst_create $block $master clkbuf_lead_$i]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    if {$i == $length - 1} {
      set out $tail
    } else {
      set out [odb::dbNet_create $block clknet_lead_$i]
      $out setSigType CLOCK
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $out
      }
    }
    lappend chain $inst
    set net $out
  }
  return $chain
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc net_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
}
