set platform $::env(FLOW_HOME)/platforms/asap7

# Kinds in the order of the table. Fixed cells are told by their LEF class. Cells
# that the layout flow adds are told by the names that its steps give them, and
# every other name is synthesis's own: an internal cell (_123_) or a path through
# the RTL's hierarchy or registers (u_gate.u_icg, count_q$_DFF_P_).
set kinds {
  synthesis "logic from synthesis"            "_N_, or a name with . or \$"
  rebuilt   "logic rebuilt by timing repair"  "remapN"
  repeater  "repeaters and repair buffers"    "rebufferN, load_slewN, max_lengthN, max_capN, wireN, splitN, fanoutN, cloneN"
  hold      "hold buffers"                    "holdN"
  clock     "clock tree"                      "clkbuf_*, clkload*"
  tie       "tie cells"                       "LEF class CORE TIEHIGH or TIELOW"
  port      "port buffers"                    "inputN, outputN"
  spare     "spare cells"                     "spareN_*"
  eco       "cells of the ECO"                "ecoN, *_ecoN"
  other     "others"                          "none of the above"
  tap       "taps and end caps"               "LEF class CORE WELLTAP"
  fill      "fill and decap"                  "LEF class CORE SPACER"
  macro     "macros"                          "LEF class BLOCK"
}

# the tie cell of a spare group counts as a spare
proc kind_of {inst} {
  set name [$inst getName]
  if {[regexp {^spare[0-9]+_} $name]} {
    return spare
  }
  switch -glob -- [[$inst getMaster] getType] {
    BLOCK* { return macro }
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {[regexp {^(clkbuf_|clkload)} $name]} {
    return clock
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|load_slew|max_length|max_cap|wire|split|fanout|clone)[0-9]+$} $name]} {
    return repeater
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return rebuilt
  }
  if {[regexp {(^|_)eco[0-9]+$} $name]} {
    return eco
  }
  if {[regexp {^_[0-9]+_$} $name] || [regexp {[.$]} $name]} {
    return synthesis
  }
  return other
}

# design
if {![info exists ::env(CELL_KINDS_DEF)]} {
  puts "CELL_KINDS_DEF names no DEF"
  exit 1
}
set def $::env(CELL_KINDS_DEF)
set lefs {}
if {[info exists ::env(CELL_KINDS_LEFS)]} {
  set lefs $::env(CELL_KINDS_LEFS)
}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach file $lefs {
    read_lef $file
  }
  read_def $def
} message]} {
  puts "cannot read $def: $message"
  exit 1
}
set block [ord::get_db_block]

foreach {kind title rule} $kinds {
  set count($kind) 0
}
foreach inst [$block getInsts] {
  incr count([kind_of $inst])
}

# table
set placed 0
puts "cells of [$block getName] in [file normalize $def]"
puts [format "%-32s %8s  %s" "Kind" "Cells" "Recognized by"]
foreach {kind title rule} $kinds {
  if {$kind eq "tap"} {
    puts [format "%-32s %8d  %s" "placed cells" $placed "all of the above"]
  }
  puts [format "%-32s %8d  %s" $title $count($kind) $rule]
  if {$kind ni {tap fill macro}} {
    incr placed $count($kind)
  }
}
puts [format "%-32s %8d" "instances in the DEF" [llength [$block getInsts]]]
