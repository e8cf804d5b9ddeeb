source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps over the top's rows, and the mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]

# The port-buffer rows beneath the clusters lie under no mesh stripe, and their straps
# end at the clusters, so one M8 pair runs along them.
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 0.16 -pitch [microns [[$block getCoreArea] dy]] \
  -offset 0.04 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias above M6 at the platform's default spacing break the via rules, and a
# landing on M6 or M7 may be at most 0.64 um wide across its layer, so the arrays under
# the 1.6 um mesh stripes keep to four cuts that way.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# cluster supply pins on M6 run east-west like M8, so the M9 straps drop onto them
define_pdn_grid -name cluster -voltage_domains CORE -macro -cells viu_cluster
add_pdn_connect -grid cluster -layers {M6 M9} -cut_pitch 0.114 -max_columns 4

# SRAM rails on M4 meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Rails on a row edge that a cluster shares get no via stack up to the M5 straps
# there, because its M4 landing breaks the spacing to the cluster's obstruction.
# The stack's M3 and M4 patches go with it, or they would be left floating. The
# rails are still fed in the channels and through the rows beside them.
set gap [expr {round(0.03 * $dbu)}]
set edges [lmap inst [insts_of viu_cluster u_cluster*] {$inst getBBox}]
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      } elseif {[$box getWireShapeType] ne "DRCFILL" || [[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      foreach edge $edges {
        if {[$box xMax] + $gap > [$edge xMin] && [$box xMin] - $gap < [$edge xMax] &&
            [$box yMax] + $gap > [$edge yMin] && [$box yMin] - $gap < [$edge yMax]} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts "rail vias dropped beside the clusters: $dropped"

write_db $results/2_pdn.odb
