source [file join [file dirname [info script]] report.tcl]

if {[llength $argv] < 3} {
  report 0 "usage: scan_chains.tcl TOP OUTPUT_FOLDER NETLIST..."
  finish
}
lassign $argv top output
set netlists [lrange $argv 2 end]

source [file dirname [info script]]/read_netlist.tcl
if {[catch {read_netlists $netlists} message]} {
  report 0 "read: $message"
  finish
}
if {$top ni $modules} {
  report 0 "no module $top in [join $netlists {, }]"
  finish
}

proc is_scan_flop {type} {
  string match SDF* $type
}

# Scan chains of one module, as a dictionary of {length inversions} by chain index.
# A chain that passes an instance of another module in the netlists takes that
# module's chain of the same scan_in bit whole.
proc chains_of {module} {
  if {[info exists ::chain_table($module)]} {
    return $::chain_table($module)
  }
  upvar #0 loads_$module loads

  # loads of each net, with the bits of a block's bus pins spread out
  foreach entry $::instances($module) {
    lassign $entry name type pins
    set submodule [expr {$type in $::modules}]
    foreach {pin nets} $pins {
      if {$submodule && [llength $nets] > 1} {
        set bits [port_bits $type $pin]
        if {[llength $bits] != [llength $nets]} {
          error "$name.$pin joins [llength $nets] nets to a port of [llength $bits] bits"
        }
      } elseif {$submodule && [info exists ::port($type,$pin)] && [lindex $::port($type,$pin) 1] >= 0} {
        set bits [port_bits $type $pin]
      } else {
        set bits [list $pin]
      }
      foreach bit $bits net $nets {
        if {$net eq ""} continue
        set pin_net($name,$bit) [canonical $module $net]
        lappend loads([canonical $module $net]) [list $name $type $bit]
      }
    }
  }

  if {![info exists ::port($module,scan_in)] || ![info exists ::port($module,scan_out)]} {
    error "$module has no scan_in or scan_out port"
  }
  set scan_inputs [lsort -dictionary [port_bits $module scan_in]]
  set ::scan_ports($module) {}
  foreach bit [port_bits $module scan_out] {
    dict set ::scan_ports($module) [canonical $module $bit] $bit
  }
  set table {}
  set flops 0
  set others {}
  foreach entry $::instances($module) {
    lassign $entry name type
    if {[is_scan_flop $type]} {
      incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $type]} {
      lappend others $name
    }
  }
  array set seen {}
  foreach input $scan_inputs {
    regexp {\[(\d+)\]$} $input -> index
    set net [canonical $module $input]
    set length 0
    set inversions 0
    while 1 {
      set targets [scan_targets $module $net]
      if {[llength $targets] != 1} {
        error "$module chain $index: [llength $targets] ways on from net $net after $length flops"
      }
      lassign [lindex $targets 0] kind name type bit parity
      incr inversions $parity
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]"} {
          error "$module chain $index ends at $name"
        }
        break
      }
      if {[info exists seen($name,$bit)]} {
        error "$module chain $index meets $name twice"
      }
      set seen($name,$bit) 1
      if {$kind eq "flop"} {
        incr length
        incr inversions
        set net $pin_net($name,QN)
      } else {
        regexp {\[(\d+)\]$} $bit -> inner
        lassign [dict get [chains_of $type] $inner] inner_length inner_inversions
        incr length $inner_length
        incr inversions $inner_inversions
        set net $pin_net($name,scan_out\[$inner\])
      }
    }
    dict set table $index [list $length $inversions]
  }

  # every scan flop and every chain of a block on exactly one chain
  set chained 0
  foreach entry $::instances($module) {
    lassign $entry name type
    if {[is_scan_flop $type] && [info exists seen($name,SI)]} {
      incr chained
    }
    if {$type in $::modules} {
      foreach bit [port_bits $type scan_in] {
        if {![info exists seen($name,$bit)]} {
          error "$module: $name $bit is on no chain"
        }
      }
    }
  }
  if {$chained != $flops} {
    error "$module: [expr {$flops - $chained}] of $flops scan flops are on no chain"
  }
  if {[llength $others]} {
    error "$module: [llength $others] flops without scan, such as [lindex $others 0]"
  }
  set ::flop_count($module) $flops
  set ::chain_table($module) $table
  return $table
}

# The next scan inputs that a net reaches, through buffers and inverters that
# repair may have put on the chain, each with the inversions on the way.
proc scan_targets {module net} {
  upvar #0 loads_$module loads
  set targets {}
  set front [list $net 0]
  array set visited {}
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach {net parity} $front {
      if {[info exists visited($net)]} continue
      set visited($net) 1
      if {[dict exists $::scan_ports($module) $net]} {
        lappend targets [list port [dict get $::scan_ports($module) $net] {} {} $parity]
      }
      if {![info exists loads($net)]} continue
      foreach load $loads($net) {
        lassign $load name type pin
        if {[is_scan_flop $type] && $pin eq "SI"} {
          lappend targets [list flop $name $type SI $parity]
        } elseif {$type in $::modules && [string match scan_in* $pin]} {
          lappend targets [list block $name $type $pin $parity]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $type]} {
          set out [output_net $module $name]
          if {$out ne ""} {
            lappend next $out [expr {($parity + [regexp {^(INV|CKINV)} $type]) % 2}]
          }
        }
      }
    }
    set front $next
  }
  return $targets
}

proc output_net {module name} {
  if {![info exists ::output_of($module)]} {
    foreach entry $::instances($module) {
      lassign $entry instance type pins
      if {[regexp {^(BUF|HB|INV|CKINV)} $type]} {
        foreach {pin nets} $pins {
          if {$pin eq "Y" && [llength $nets] == 1} {
            dict set ::output_of($module) $instance [canonical $module [lindex $nets 0]]
          }
        }
      }
    }
  }
  if {[dict exists $::output_of($module) $name]} {
    return [dict get $::output_of($module) $name]
  }
  return ""
}

if {[catch {chains_of $top} table]} {
  report 0 "trace: $table"
  finish
}

# totals through the hierarchy
proc total_flops {module} {
  set total $::flop_count($module)
  foreach entry $::instances($module) {
    set type [lindex $entry 1]
    if {$type in $::modules} {
      incr total [total_flops $type]
    }
  }
  return $total
}

file mkdir $output
set channel [open $output/chains.f w]
puts $channel "+chains=[dict size $table]"
set longest 0
set sum 0
foreach index [lsort -integer [dict keys $table]] {
  lassign [dict get $table $index] length inversions
  set inverted [expr {$inversions % 2}]
  puts $channel "+length$index=$length"
  puts $channel "+invert$index=$inverted"
  report [expr {$length > 0}] [format "chain %d traced: %d flops, %d inversions, scan_out %s" \
    $index $length $inversions [expr {$inverted ? "inverted" : "true"}]]
  set longest [expr {max($longest, $length)}]
  incr sum $length
}
close $channel
set flops [total_flops $top]
report [expr {$sum == $flops}] "$sum flops on [dict size $table] chains of $flops scan flops, longest chain $longest"
finish
