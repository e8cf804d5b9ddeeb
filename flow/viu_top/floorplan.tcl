source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl

# scan flops go in first, so that the hub region is sized with them
puts "scan flops: [scan_swap scan_en]"

# R0 or MY, whichever puts the named pins on the given side
proc facing {master side {pattern *}} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set east [expr {$sum / $count > [$master getWidth] / 2.0}]
  expr {($side eq "east") == $east ? "R0" : "MY"}
}

# macros by query
set clusters [insts_of viu_cluster u_cluster*]
set header_srams [insts_of fakeram7_64x256 u_store.*]
set bank_srams [insts_of fakeram7_64x256 u_bank*]
if {[llength $clusters] != 4 || [llength $header_srams] != 1 || [llength $bank_srams] != 8} {
  error "expected 4 clusters, 1 header SRAM and 8 bank SRAMs, found\
    [llength $clusters], [llength $header_srams] and [llength $bank_srams]"
}
set cluster [[lindex $clusters 0] getMaster]
set cluster_width [microns [$cluster getWidth]]
set cluster_height [microns [$cluster getHeight]]
set sram [[lindex $bank_srams 0] getMaster]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# Outline: the clusters in a row on the south edge with the band above them, the
# notch taking the northeast quarter of the bounding box, and the northwest quadrant
# tall enough for a stack of three SRAMs that leaves the band its minimum beneath.
# A few rows under the clusters hold the buffers of the register-file ports.
set margin [expr {$edge_rows * $row_height}]
set cluster_y [expr {$margin + $port_buffer_rows * $row_height}]
set row_length [expr {4 * $cluster_width + 3 * $cluster_channel}]
set half_core_width [expr {ceil($row_length / 2 / $site_width) * $site_width}]
set half_width [expr {$margin + $half_core_width}]
set width [expr {2 * $half_width}]
set stack_height [expr {3 * $sram_height + 2 * $sram_gap}]
set half_height [expr {max($cluster_y + $cluster_height + $band_height,
  $margin + ($stack_height + $cluster_y - $margin + $cluster_height + $band_minimum) / 2)}]
set half_height [expr {2 * $margin + ceil(($half_height - 2 * $margin) / $row_height - 1e-6) * $row_height}]
set height [expr {2 * $half_height}]
set band [expr {$half_height - $cluster_y - $cluster_height}]
if {$band < $band_minimum || $band > $band_maximum} {
  error [format "band of %.2f um is outside %.0f to %.0f um" $band $band_minimum $band_maximum]
}
set inner_x [expr {$half_width - $margin}]
set inner_y [expr {$half_height - $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] $inner_y \
    $inner_x $inner_y $inner_x [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, notch %.3f x %.3f um, band %.2f um" $width $height $half_width $half_height $band]

# clusters, each with its loop pins towards the middle of the row
set x [expr {$half_width - $row_length / 2}]
foreach inst $clusters {
  set side [expr {$x + $cluster_width / 2 < $half_width ? "east" : "west"}]
  place_macro -macro_name [$inst getName] -location [list $x $cluster_y] -orientation [facing $cluster $side req_*]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $cluster_width + $cluster_channel}]
}

# a piece of row under ten sites is left out, since its end caps would not fit
proc cut_rows {x0 y0 x1 y1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {($x0 - $x) / $step}]
    if {$west >= 10} {
      odb::dbRow_create $::block ${name}_west $site $x $y $orient $direction $west $step
    }
    set start [expr {$x + ($x1 - $x + $step - 1) / $step * $step}]
    set east [expr {($end - $start) / $step}]
    if {$east >= 10} {
      odb::dbRow_create $::block ${name}_east $site $start $y $orient $direction $east $step
    }
  }
}

# channels between clusters lose their rows, so that they stay plain wiring channels
set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $clusters]
foreach left [lrange $placed 0 end-1] right [lrange $placed 1 end] {
  cut_rows [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]
}

# The rail on a cluster's north or south edge can take no via stack, so it would be
# fed only from the channels, 109 um away. The rows along those edges stay empty.
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst $clusters {
  set box [$inst getBBox]
  cut_rows [$box xMin] [expr {[$box yMin] - $row_dbu}] [$box xMax] [$box yMin]
  cut_rows [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_dbu}]
}

# Hub region under the inner corner of the L, centred on the row so that the loop
# wires to the two far clusters are alike, and sized for its cells at the starting
# density. It holds the crossbar and arbiter registers by name, the store's registers
# of the waiting setup write, whose block and wait count the arbiter reads each cycle,
# and the loop logic, which synthesis leaves unnamed, as the cells on paths from the
# requests to the grants and to the bank port registers.
set stack_y [expr {$height - $margin - $stack_height}]
set hub_names {}
foreach inst [$block getInsts] {
  foreach pattern [concat [lmap module $hub_modules {string cat $module .*}] $hub_registers] {
    if {[string match $pattern [$inst getName]]} {
      dict set hub_names [$inst getName] 1
    }
  }
}
set requests [get_pins {u_cluster*/req_valid u_cluster*/req_addr[*]}]
set loop_ends [get_pins {u_cluster*/req_grant u_bank*.port_*/D}]
foreach cell [get_fanout -from $requests -only_cells] {
  dict set downstream [get_full_name $cell] 1
}
foreach cell [concat [get_fanin -to $loop_ends -only_cells] [get_cells {u_bank*.port_*}]] {
  set name [get_full_name $cell]
  if {[dict exists $downstream $name] || [string match u_bank*.port_* $name]} {
    dict set hub_names $name 1
  }
}
set hub_area 0.0
set hub_insts {}
foreach name [dict keys $hub_names] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  lappend hub_insts $inst
  set master [$inst getMaster]
  set hub_area [expr {$hub_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set hub_bottom [expr {$cluster_y + ceil(($cluster_height + $hub_clearance) / $row_height) * $row_height}]
# the hub stops short of the core's edge under the notch, where the router found no
# room left at the inner corner
set hub_top [expr {$inner_y - $hub_corner_clearance}]
set hub_width [expr {ceil($hub_area / $hub_start_density / ($hub_top - $hub_bottom) / $site_width / 2) * 2 * $site_width}]
set hub_x [expr {$half_width - $hub_width / 2}]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region [expr {round($hub_x * $dbu)}] [expr {round($hub_bottom * $dbu)}] \
  [expr {round(($hub_x + $hub_width) * $dbu)}] [expr {round($hub_top * $dbu)}]
$region setRegionType EXCLUSIVE
foreach inst $hub_insts {
  $region addInst $inst
}
puts [format "hub: %d cells, %.0f um2 in %.2f x %.2f um" [llength $hub_insts] $hub_area $hub_width [expr {$hub_top - $hub_bottom}]]

# The corner stays a wiring channel: cells may fill only a fifth of the rows beside
# the inner corner and of the strip between the hub and the core's edge under the notch.
# The blockage is soft, so that the taps beneath it stay legal.
set corner_half [expr {$corner_route_window / 2}]
foreach {x0 y0 x1 y1} [list [expr {$inner_x - 2 * $corner_half}] [expr {$inner_y - $corner_half}] $inner_x [expr {$inner_y + $corner_half}] \
    $inner_x $hub_top [expr {$hub_x + $hub_width}] $inner_y] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $corner_density
  $blockage setSoft
}

# SRAMs in stacks of three west of the hub, bank SRAMs with their pin edge east
# towards it, and the header SRAM on top of the last stack facing west to the
# dispatcher and the store; the first stack's pins face the strip above the hub
# place_macro moves a macro up onto the M4 tracks of its pins, which would push the
# top of a stack past the core, so each place is taken down onto a track first
set pin_edge [expr {$hub_x - $sram_halo}]
set track [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set slot 0
foreach inst [concat $bank_srams $header_srams] {
  set y [expr {$stack_y + ($slot % 3) * ($sram_height + $sram_gap)}]
  set y [expr {floor($y * $dbu / $track) * $track / $dbu}]
  set side [expr {$inst in $header_srams ? "west" : "east"}]
  place_macro -macro_name [$inst getName] -location [list [expr {$pin_edge - $sram_width}] $y] \
    -orientation [facing $sram $side]
  $inst setPlacementStatus FIRM
  incr slot
  if {$slot % 3 == 0} {
    set pin_edge [expr {$pin_edge - $sram_width - $sram_pin_channel}]
  }
}

# Pins from the committed file, which also holds the die that they were made for, so
# that a change of the hub or the macros moves no pin that the neighbors wire to
place_committed_pins $flow_dir/viu_top/pins.tcl

# Rows give way to a halo around each SRAM, for its pin access, but not around the
# clusters, which keep the rows of the port buffers beneath them. Then taps.
foreach inst [concat $bank_srams $header_srams] {
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  cut_rows [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

write_db $results/1_floorplan.odb
