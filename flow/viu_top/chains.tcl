# a cell with one input and one output: a buffer or an inverter on a scan path
proc pass_cell {inst} {
  set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
    return [lindex $outputs 0]
  }
  return ""
}

# the net in which a scan input port's buffers end at the first flop
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} {
        return $net
      }
      set output [pass_cell [$term getInst]]
      if {$output ne ""} {
        set next [$output getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no scan flop behind $port"
}

# The input pin that carries the last flop's output on to a scan output port: the
# first pin, going back from the port, on a net that also feeds other logic, or
# else the pin on the flop's own output net. Moving any pin further back would take
# functional loads along with the chain.
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || [pass_cell $driver] eq ""} {
    error "no buffer at $port"
  }
  set tail [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$tail getNet]
    set sinks [expr {[$net getBTermCount] + [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]}]
    set driver [net_driver $net]
    if {$sinks != 1 || $driver eq "NULL" || [$driver findITerm SI] ne "NULL"} {
      return $tail
    }
    if {[pass_cell $driver] eq ""} break
    set tail [lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  }
  error "no scan flop ahead of $port"
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# The tree's leaves in a serpentine of their centres, and the flops of each leaf
# in a serpentine of their own, so that few shift paths cross between leaves,
# where the skew between them calls for hold buffers.
proc leaf_order {flops column} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set index [expr {int($x / ($column * $dbu))}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $leaf]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order {*}[scan_order [dict get $leaves [lindex $entry 2]] 2]
  }
  return $order
}

# head net -> SI ... QN -> SI ... QN -> tail pin
proc restitch {head tail order} {
  set block [ord::get_db_block]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # the tail pin may belong to a scan output's port buffer, which is held for repairs
  set keeper [$tail getInst]
  set held [$keeper isDoNotTouch]
  $keeper setDoNotTouch 0
  $tail disconnect
  $tail connect $net
  $keeper setDoNotTouch $held
  return [llength $order]
}

# buffers left driving nothing once the chains have moved
proc drop_idle_buffers {} {
  set block [ord::get_db_block]
  set dropped 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set output [pass_cell $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
        set again 1
      }
    }
  }
  return $dropped
}
