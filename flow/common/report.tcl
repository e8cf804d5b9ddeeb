# slack summary and worst paths of a stage
proc report_stage {name {paths {}}} {
  set file $::results/reports/$name.rpt
  set wns [format %.1f [worst_slack -max]]
  set tns [format %.1f [total_negative_slack -max]]
  set hold [format %.1f [worst_slack -min]]
  puts "$name: setup WNS $wns ps, TNS $tns ps, hold WNS $hold ps"
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  foreach {title from to} $paths {
    puts "$name: $title"
    set args {}
    if {$from ne ""} {
      lappend args -from $from
    }
    if {$to ne ""} {
      lappend args -to $to
    }
    report_checks -path_delay max -format end {*}$args
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 {*}$args >> $file
  }
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file
}
