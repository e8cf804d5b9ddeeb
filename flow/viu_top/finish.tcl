set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/viu_top/chains.tcl

# Last repairs on extracted parasitics, each round routed again, by the router's own
# step (ROUTED_REPAIR). The loop keeps its margin while they run, and the fill goes in
# behind them, so that it takes no room that a repair needs.
source $::env(ROUTED_REPAIR)

# An input port that reaches a nearby cluster pin through a chain of repair buffers, on
# a path that still misses setup, keeps only its own port buffer, which drives the short
# wire to the cluster alone. The chain's nets lose their wires and are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set chain_buffers {}
foreach path_end [find_timing_paths -path_delay max -to [get_pins u_cluster*/*] -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set path [$path_end path]
  set port [$block findBTerm [get_full_name [$path_end startpoint]]]
  if {$port eq "NULL"} continue
  set pin_box [[$block findITerm [get_full_name [$path_end endpoint]]] getBBox]
  set port_box [$port getBBox]
  if {abs([$pin_box xMin] - [$port_box xMin]) + abs([$pin_box yMin] - [$port_box yMin]) > $max_wire_length * $dbu} continue
  foreach pin [$path pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [pass_cell $inst] eq "" || ![string match BUF* [[$inst getMaster] getName]] || [string match input* $name]} continue
    dict set chain_buffers $name 1
  }
}
if {[dict size $chain_buffers] > 0} {
  set nets {}
  foreach name [dict keys $chain_buffers] {
    foreach term [[$block findInst $name] getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend nets [[$term getNet] getName]
      }
    }
  }
  puts "port chains: buffers removed: [join [dict keys $chain_buffers]]"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  remove_buffers {*}[dict keys $chain_buffers]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $results/reports/finish_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}

filler_placement $fill_masters
global_connect
check_placement

# the database and the DEF go out ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing from the written SPEF, read for each corner as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}

release_loop_margin
report_stage 6_final
report_loop 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
