# scan twins: D, CLK and QN keep their nets, SE and SI are added
proc scan_twin {master} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $master {SDFH\1_} twin]} {
    return $twin
  }
  if {[regsub {^DFFLQN(x[0-9]+)_} $master {SDFL\1_} twin]} {
    return $twin
  }
  return ""
}

proc scan_area_increase {} {
  set db [ord::get_db]
  set increase 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set twin [$db findMaster $twin]
    set increase [expr {$increase + [$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]}]
  }
  return $increase
}

proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    if {$placed} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    incr count
  }
  return $count
}

# scan flops clocked by one clock, found through the timer
proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# serpentine order through columns of the given width, up and down in turn
proc scan_order {flops column} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {int($x / ($column * $dbu))}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key [$inst getName] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# a chain may not end on the first stage of a synchronizer
proc scan_safe_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *stage1_q* [[lindex $order $i] getName]]} break
  }
  if {$i < 0} {
    error "scan chain holds only synchronizer first stages"
  }
  set last [lindex $order $i]
  return [concat [lreplace $order $i $i] [list $last]]
}

# scan_in -> SI ... QN -> SI ... QN -> scan_out
proc scan_stitch {in_port out_port order} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set port [$block findBTerm $out_port]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  scan_drop_unread $old
  return [llength $order]
}

# the constant that drove scan_out in the netlist, with its buffers
proc scan_drop_unread {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
}
