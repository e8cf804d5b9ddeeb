# edits of the ECO's new cells on the database

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc signal_loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

proc move_loads {from to} {
  foreach term [signal_loads $from] {
    $term disconnect
    $term connect $to
  }
}

# spare cells are kept for changes in metal alone
proc is_spare {inst} {
  string match spare* [$inst getName]
}

proc is_inverter {inst} {
  string match INVx* [[$inst getMaster] getName]
}

# the gate of the same pins with its output inverted
proc inverting_twin {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(\w+)$} $master -> kind vt]} {
    return ""
  }
  set twins {
    AO21 AOI21x1 AO22 AOI22x1 AO211 AOI211x1 AO221 AOI221x1 OA21 OAI21x1 OA22 OAI22x1
    OR2 NOR2x1 OR3 NOR3x1 AND2 NAND2x1 AND3 NAND3x1 XOR2 XNOR2x1 XNOR2 XOR2x1
    AOI21 AO21x1 AOI22 AO22x1 OAI21 OA21x2 OAI22 OA22x2 NOR2 OR2x2 NAND2 AND2x2 NOR3 OR3x1 NAND3 AND3x1
  }
  if {![dict exists $twins $kind]} {
    return ""
  }
  return "[dict get $twins $kind]_ASAP7_75t_$vt"
}

# Synthesis gives new logic in both polarities through single inverters. A new inverter
# goes where another inverter of the same net serves, where it undoes a new inverter,
# or where the new gate before it has an inverting twin and no other load.
proc fold_inverters {names} {
  set folded 0
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inverter [$::block findInst $name]
      if {$inverter eq "NULL" || ![is_inverter $inverter]} continue
      set in [[$inverter findITerm A] getNet]
      set out [[$inverter findITerm Y] getNet]
      if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] > 0} continue
      set driver [net_driver $in]

      set other ""
      foreach term [signal_loads $in] {
        set inst [$term getInst]
        if {$inst ne $inverter && [is_inverter $inst] && [[$inst findITerm Y] getNet] ne "NULL" && ![is_spare $inst]} {
          set other $inst
          break
        }
      }
      if {$other ne ""} {
        move_loads $out [[$other findITerm Y] getNet]
        odb::dbInst_destroy $inverter
        incr folded
        set again 1
        continue
      }

      if {$driver eq "NULL" || [lsearch -exact $names [$driver getName]] < 0} continue
      if {[is_inverter $driver]} {
        move_loads $out [[$driver findITerm A] getNet]
        odb::dbInst_destroy $inverter
        if {![llength [signal_loads $in]] && ![llength [$in getBTerms]]} {
          odb::dbInst_destroy $driver
        }
        incr folded
        set again 1
        continue
      }
      set twin [inverting_twin [[$driver getMaster] getName]]
      if {$twin ne "" && [llength [signal_loads $in]] == 1 && ![llength [$in getBTerms]]} {
        $driver swapMaster [[ord::get_db] findMaster $twin]
        move_loads $out $in
        odb::dbInst_destroy $inverter
        incr folded
        set again 1
      }
    }
  }
  return $folded
}

# New tie cells give way to the nearest tie cell of the same kind, of the base revision
# where it has one. Spare groups keep their own.
proc share_ties {names base} {
  set shared 0
  foreach name $names {
    set tie [$::block findInst $name]
    if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} continue
    set kind [string range [[$tie getMaster] getName] 0 4]
    lassign [$tie getLocation] x y
    set nearest ""
    set distance 1e18
    foreach inst [$::block getInsts] {
      if {![dict exists $base [$inst getName]] || ![string match ${kind}* [[$inst getMaster] getName]] || [is_spare $inst]} continue
      lassign [$inst getLocation] other_x other_y
      set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$length < $distance} {
        set nearest $inst
        set distance $length
      }
    }
    if {$nearest eq "" && [info exists first($kind)]} {
      set nearest $first($kind)
    }
    if {$nearest eq ""} {
      set first($kind) $tie
      continue
    }
    move_loads [[output_term $tie] getNet] [[output_term $nearest] getNet]
    odb::dbInst_destroy $tie
    incr shared
  }
  return $shared
}

# cells on the paths through the given cells that end under the slack
proc path_cells {cells slack} {
  set names {}
  foreach path_end [find_timing_paths -through $cells -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $slack] {
    foreach pin [[$path_end path] pins] {
      if {[regsub {/[^/]*$} [get_full_name $pin] "" name]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
