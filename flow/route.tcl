# Global and detailed routing

set step $::env(ROUTE_STEP)
set design_input [dict get {global 4_cts.odb detailed 5_groute.odb} $step]
source flow/common.tcl
file mkdir $flow_dir/reports

# Read the constraints with the built tree
# The test controls stay free, as in placement, so that repair keeps covering the shift paths.
set ::clock_tree_built 1
source constraints/rxl_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Route signals on M2 to M7 and the clock trees from M4, where their wire model is
set_routing_layers -signal M2-M7 -clock M4-M7

# Derate the routing resources
# The stock quarter is kept on every layer. Half on M2 and up to a third above left the
# first global route with overflow for over ten extra rounds, so the tracks are needed.
# A tenth gave the detailed router guides with too little room: it stopped converging.
set_global_routing_layer_adjustment M2-M7 0.25

# Worst slack of a clock's paths at the slow corner, in ps
proc clock_slack {clock} {
  set paths [find_timing_paths -path_group $clock -corner slow]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

if {$step eq "global"} {
  # Route globally; congestion that remains stops the stage with its report
  pin_access
  set congestion $flow_dir/reports/5_groute_congestion.rpt
  # Give the fifth of the nets with the least slack layers by their resistance
  # Without it the long bank-read and crossbar nets go to M2 and M3, whose wire delay on
  # them is several hundred ps.
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose \
      -critical_nets_percentage 20 -resistance_aware} message]} {
    write_db $flow_dir/5_groute_failed.odb
    error "global routing left overflow, see $congestion: $message"
  }

  # Repair on the global routes
  # Slew keeps 30% of its limit, because routed slews come out up to 1.31 times those of the
  # global routes, and 224 ps times that stays under the 320 ps limit.
  estimate_parasitics -global_routing
  repair_design -slew_margin 30
  global_route -start_incremental
  join_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
  # Setup keeps 25 ps for what detailed routing takes from the bank arbiter's grant loop
  repair_timing -setup -setup_margin 25 -skip_last_gasp
  # Hold keeps 15 ps for what detailed routing takes from it
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  join_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  # Repair slew and setup again on the legalized hold repair
  # A hold cell can end up driving a whole long wire, and its legalization moves cells on
  # setup paths.
  estimate_parasitics -global_routing
  repair_design -slew_margin 30
  repair_timing -setup -setup_margin 25 -skip_last_gasp
  global_route -start_incremental
  join_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  # Mend the hold endpoints that repair left under 5 ps (RSZ-0064) with a delay cell before
  # the load pin alone
  estimate_parasitics -global_routing
  # The endpoints are read in full before the first insertion, which renews the timing graph.
  set mends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 5] {
    set endpoint [get_property $path_end endpoint]
    set name [get_full_name $endpoint]
    set slack [get_property $path_end slack]
    if {[sta::sta_to_db_pin $endpoint] eq "NULL"} {
      puts [format "route: hold at port %s stays at %.1f ps" $name $slack]
    } else {
      lappend mends $name $slack
    }
  }
  if {[llength $mends]} {
    global_route -start_incremental
    set index 0
    foreach {load slack} $mends {
      puts [format "route: hold mend before %s at %.1f ps" $load $slack]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $load] -buffer_name hold_mend_$index
      incr index
    }
    join_fences
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
  }

  # Repair slew and setup once more after the hold repair and mends, until the routed result
  # holds
  # A hold mend lengthens the net it cuts, and the slew buffers sit on setup paths. The repairs
  # judge new cells on estimated wires before legalization, and legalization and the new
  # routes can undo part of what they gained, so the repair is repeated on the legalized and
  # routed result, up to three rounds, while a pin is over the slew limit or setup misses.
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 30
    repair_timing -setup -setup_margin 25 -skip_last_gasp
    global_route -start_incremental
    join_fences
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    set slew_pins [sta::max_slew_violation_count]
    set setup [worst_slack -max]
    puts [format "route: repair round %d, %d pins over the slew limit, worst setup slack %.1f ps" \
      $round $slew_pins $setup]
    if {!$slew_pins && $setup >= 0} break
  }
  report_check_types -max_slew -violators

  # Repair antennas on the global routes
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement
  check_antennas -report_file $flow_dir/reports/5_groute_antennas.rpt

  # Report the worst paths of each corner
  estimate_parasitics -global_routing
  write_db $flow_dir/5_groute.odb
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
    report_checks -path_delay min -corner $corner -group_path_count 3 -endpoint_path_count 1
  }

  # Record the gate for detailed routing: setup within 5% of each period, hold repaired
  set gate [open $flow_dir/5_groute.gate w]
  set open 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set slack [clock_slack $name]
    set limit [expr {-0.05 * [get_property $clock period]}]
    set verdict [expr {$slack eq "" || $slack >= $limit ? "ok" : "over"}]
    if {$verdict ne "ok"} { set open 1 }
    puts $gate "$name $slack $limit $verdict"
    puts "route: $name worst setup slack $slack ps against $limit ps: $verdict"
  }
  set hold [worst_slack -min]
  set verdict [expr {$hold >= 0 ? "ok" : "over"}]
  puts $gate "hold $hold 0 $verdict"
  puts "route: worst hold slack $hold ps against 0 ps: $verdict"
  close $gate
  write_db $flow_dir/5_groute.odb
  if {$open} { puts "route: setup is beyond 5% of the period after global routing" }
} else {
  # Hold detailed routing at the gate written by global routing
  # ROUTE_GATE=report lets a run that must reach sign-off go on, and its run record says so.
  set override [expr {[info exists ::env(ROUTE_GATE)] && $::env(ROUTE_GATE) eq "report"}]
  set gate [open $flow_dir/5_groute.gate]
  set misses {}
  while {[gets $gate line] >= 0} {
    lassign $line name slack limit verdict
    if {$verdict ne "ok"} { lappend misses "$name $slack ps against $limit ps" }
  }
  close $gate
  foreach miss $misses { puts "route: global route missed its gate: $miss" }
  if {[llength $misses] && !$override} {
    error "global route missed the gate for detailed routing ([llength $misses] misses); set ROUTE_GATE=report to route anyway"
  }
  if {![grt::have_routes]} { error "5_groute.odb holds no global routes" }

  # Route in detail
  detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -verbose 1

  # Repair antennas and route again where diodes went in
  set rounds 0
  while {[check_antennas -report_file $flow_dir/reports/5_route_antennas.rpt] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -verbose 1
    incr rounds
  }

  # Count what the router left
  set violations 0
  if {[file exists $flow_dir/reports/5_route_drc.rpt]} {
    set report [open $flow_dir/reports/5_route_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
  }
  puts "route: $violations routing violations left"
  report_design_area
  write_db $flow_dir/5_route.odb
}
