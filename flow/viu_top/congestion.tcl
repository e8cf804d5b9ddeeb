set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(CLUSTER_LEF)
read_def $::env(FLOORPLAN_DEF)

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
set marks $results/reports/congestion_marks.rpt
file delete $marks
tee -quiet -variable summary {global_route -allow_congestion -verbose -congestion_report_file $marks}
set overflow ""
foreach line [split $summary \n] {
  if {[regexp {^(M[0-9]|Total)\s} $line]} {
    puts "usage: $line"
  }
  regexp {^Total\s.*/\s*([0-9]+)\s*$} $line -> overflow
}
if {$overflow eq ""} {
  error "the router printed no congestion summary"
}

# the band: from the clusters' north edges up to the notch, across the die
set block [ord::get_db_block]
set die [$block getDieArea]
set band_bottom 0
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "viu_cluster"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set y [[$points get $i] getY]
  if {$y > $band_bottom && $y < $band_top} {
    set band_top $y
  }
}

# overflow marks of the router that fall in the band; the router writes marks
# only where it overflows
set inside 0
set total 0
set dbu [$block getDbUnitsPerMicron]
if {$overflow > 0} {
  set report [open $marks]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} continue
    incr total
    if {$y1 * $dbu > $band_bottom && $y0 * $dbu < $band_top} {
      incr inside
    }
  }
  close $report
}
puts [format "band: %.2f to %.2f um, %d overflow marks in the band, %d in the die, total overflow %d" \
  [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] $inside $total $overflow]

# the map of all layers; over the clusters and in the notch it shows their blockages as full
proc congestion_picture {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -width 1400 $file
}
file mkdir $results/pictures
gui::show "congestion_picture $results/pictures/congestion.png" false
