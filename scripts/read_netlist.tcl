# net names: escaped identifiers lose their backslash, bit selects stay as written
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc net_list {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    return [lmap part [split [string range $text 1 end-1] ,] {net_name $part}]
  }
  if {$text eq ""} {
    return {}
  }
  return [list [net_name $text]]
}

# aliases from assign statements, one set of names for each module
proc canonical {module net} {
  upvar #0 alias_$module alias
  while {[info exists alias($net)] && $alias($net) ne $net} {
    set net $alias($net)
  }
  return $net
}

proc join_nets {module a b} {
  upvar #0 alias_$module alias
  set a [canonical $module $a]
  set b [canonical $module $b]
  if {$a ne $b} {
    set alias($a) $b
  }
}

# modules, their ports, and their instances with the nets of each pin
proc read_netlists {files} {
  set ::modules {}
  foreach file $files {
    read_netlist $file
  }
}

proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text {} text
  set start 0
  set chunks {}
  while {[set end [string first endmodule $text $start]] >= 0} {
    lappend chunks [string range $text $start [expr {$end - 1}]]
    set start [expr {$end + 9}]
  }
  if {![llength $chunks] || [string trim [string range $text $start end]] ne ""} {
    error "$file: no module, or text after the last endmodule"
  }
  foreach chunk $chunks {
    set statements [split $chunk ";"]
    if {![regexp {^\s*module\s+(\S+)\s*\(} [lindex $statements 0] -> module]} {
      error "$file: module header [string range [string trim [lindex $statements 0]] 0 60]"
    }
    lappend ::modules $module
    set ::instances($module) {}
    foreach statement [lrange $statements 1 end] {
      set statement [string trim [regsub -all {\s+} $statement " "]]
      if {$statement eq ""} continue
      if {[regexp {^(input|output|inout|wire) (\[(\d+):(\d+)\] )?(.*)$} $statement -> kind range msb lsb names]} {
        if {$kind in {input output inout}} {
          foreach name [split $names ,] {
            set name [net_name $name]
            set ::port($module,$name) [list $kind [expr {$range eq "" ? -1 : $msb}] [expr {$range eq "" ? -1 : $lsb}]]
          }
        }
      } elseif {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
        set left [net_list $left]
        set right [net_list $right]
        if {[llength $left] != [llength $right]} {
          error "$file: assignment of unequal widths in $module: $statement"
        }
        foreach a $left b $right {
          join_nets $module $a $b
        }
      } elseif {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> type name connections]} {
        set name [net_name $name]
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
          lappend pins $pin [net_list $net]
        }
        lappend ::instances($module) [list $name $type $pins]
      } else {
        error "$file: unparsed statement in $module: [string range $statement 0 80]"
      }
    }
  }
}

proc port_bits {module name} {
  lassign $::port($module,$name) kind msb lsb
  if {$msb < 0} {
    return [list $name]
  }
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
