# Two neighboring cluster pins, 96 nm apart on M5, have one M6 track across their
# shapes. When both nets take a V5 at the pin onto it, the two landings break the M6
# end-of-line rules, and the router keeps the pair through every call. Each pin of a
# marker net gets a V5 blockage over its shape for one more call, so that the net
# leaves the pin on M5, and the blockages are removed afterwards.
set channel [open $knot_report]
set markers [read $channel]
close $channel

# cluster pins of the marker nets, within a track or two of their marker
set reach [expr {round(0.1 * $dbu)}]
set knot_pins {}
foreach {all names x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {![[[$iterm getInst] getMaster] isBlock] || [$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach ||
          [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
      dict set knot_pins $iterm $net
    }
  }
}

if {[dict size $knot_pins] > 0} {
  set cut_layer [[ord::get_db_tech] findLayer V5]
  set blockages {}
  dict for {iterm net} $knot_pins {
    set box [$iterm getBBox]
    lappend blockages [odb::dbObstruction_create $block $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "pin knots: [join [lmap iterm [dict keys $knot_pins] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]"

  detailed_route -output_drc $knot_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
