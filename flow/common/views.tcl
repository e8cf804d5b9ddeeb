set ::clock_tree_built 1
set corners [list $::env(VIEW_CORNER)]
source [file dirname [info script]]/setup.tcl

# one corner a session, so that no view takes another corner's delays
read_spef $results/6_final.spef
read_constraints
file mkdir $results/views
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${level}_$::env(VIEW_CORNER) \
  $results/views/${level}_$::env(VIEW_CORNER).lib

# An obstruction that repeats a pin's own shape, left by the block's wire on that pin,
# would stand in the way of the wire that the parent brings to the pin, so it goes.
proc drop_pin_obstructions {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  # the pins come ahead of the obstructions in the file
  set pins {}
  set kept {}
  set section ""
  set layer ""
  set dropped 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -glob -- $words {
      "PIN *" { set section pin }
      "OBS" { set section obs }
      "LAYER *" { set layer [lindex $words 1] }
      "RECT *" {
        set shape [list $layer {*}[lrange $words 1 4]]
        if {$section eq "pin"} {
          lappend pins $shape
        } elseif {$section eq "obs" && $shape in $pins} {
          incr dropped
          continue
        }
      }
    }
    lappend kept $line
  }

  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "obstructions on pin shapes dropped: $dropped"
}

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef $results/views/$level.lef
  drop_pin_obstructions $results/views/$level.lef
}
