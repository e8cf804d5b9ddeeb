source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [expr {double([scan_area_increase]) / $dbu / $dbu}]

# quad queue on the north side, output buffer on the south side
set queue_sram [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *queue*]
set output_srams [lsort [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *out*]]
if {[llength $queue_sram] != 1 || [llength $output_srams] != 2 || [llength $macros] != 3} {
  error "expected one queue SRAM and two output SRAMs, found [lmap inst $macros {$inst getName}]"
}
set sram [[$block findInst $queue_sram] getMaster]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# core size at the starting utilization, with an endcap at each row end and taps
# staggered on 25 um steps, one every 50 um of the row beside an SRAM
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_cells 0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $tap_cells * $tap_area) / $utilization + $macro_area}]
  set width [expr {max(sqrt($core_area), 2 * $sram_width + $rf_channel)}]
  set height [expr {max($core_area / $width, 2 * $sram_height + 2 * $sram_halo)}]
  set width [expr {$core_area / $height}]
  set tap_cells [expr {int($height / $row_height) * (2 + ($width - $sram_width) / (2 * $tap_distance))}]
}

# Mirrored copies keep their pins on the parent's M5 tracks, at the same offset as
# upright ones, only if the die is four sites more than a multiple of eight wide.
set sites [expr {int(ceil($width / $site_width))}]
set sites [expr {$sites + (12 - $sites % 8) % 8}]
set width [expr {$sites * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set margin [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.2f x %.2f um, cells %.0f um2, scan %.0f um2, macros %.0f um2" $width $height $cell_area $scan_area $macro_area]

# macros face the logic with their pin edge
set pin_x 0
set pins 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set box [$mterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pins
  }
}
if {$pin_x / $pins < [$sram getWidth] / 2} {
  set face_east MY
  set face_west R0
} else {
  set face_east R0
  set face_west MY
}

# corners of the core, with the SRAMs' pins on M4 tracks
set top [expr {$margin + $height}]
set right [expr {$margin + $width}]
set track 0.048
set north [expr {floor(($top - $sram_height) / $track) * $track}]
set south [expr {ceil($margin / $track) * $track}]
place_macro -macro_name $queue_sram -location [list $margin $north] -orientation $face_east
place_macro -macro_name [lindex $output_srams 0] -location [list $margin $south] -orientation $face_east
place_macro -macro_name [lindex $output_srams 1] -location [list [expr {$right - $sram_width}] $south] -orientation $face_west
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# the channel between the west SRAMs is too narrow for logic
if {$north - $south - $sram_height < 12.0} {
  odb::dbBlockage_create $block [expr {int($margin * $dbu)}] [expr {int(($south + $sram_height) * $dbu)}] \
    [expr {int(($margin + $sram_width + $sram_halo) * $dbu)}] [expr {int($north * $dbu)}]
}

# Pins from the committed file, which also holds the die that they were made for, so
# that the top's abstract keeps its pins whatever moves inside the cluster
place_committed_pins $flow_dir/viu_cluster/pins.tcl

# rows around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

puts "scan flops: [scan_swap scan_en]"

# starting utilization: cells, taps and scan flops over the core less the macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area [expr {$width * $height - $macro_area}]
puts [format "starting utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

write_db $results/1_floorplan.odb
