# Trial global route of the clock-tree database

set design_input 4_cts.odb
source flow/common.tcl
source scripts/clock_sinks.tcl

# Read the constraints as the routing stage does
set ::clock_tree_built 1
source constraints/rxl_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Summarize timing and clock arrivals under one parasitic estimate
proc summary {label} {
    foreach clock {core_clk cfg_clk noc_clk} {
        set paths [find_timing_paths -path_group $clock -corner slow]
        set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        set paths [find_timing_paths -path_group $clock -corner fast -path_delay min]
        set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts "trial: $label $clock setup $setup ps, hold $hold ps"
    }
    puts [format "trial: %s setup TNS %.1f ps, hold TNS %.1f ps" $label [total_negative_slack -max] [total_negative_slack -min]]
    dict for {clock times} [clock_sinks::arrivals [clock_sinks::sink_pins] slow] {
        set values [dict values $times]
        puts [format "trial: %s %s sinks %d, arrival at SS min %.1f mean %.1f max %.1f ps" $label $clock \
            [llength $values] [tcl::mathfunc::min {*}$values] [clock_sinks::mean $values] [tcl::mathfunc::max {*}$values]]
    }
    foreach sink [lsort [lmap pin [clock_sinks::macro_clock_pins] { get_full_name $pin }]] {
        lassign [clock_sinks::arrival [get_pins $sink] slow] clock time
        puts [format "trial: %s macro %s at %.1f ps" $label $sink $time]
    }
}

# Time the placement estimate
estimate_parasitics -placement
summary placement

# Route and time the global routes as the routing stage does
# GROUTE_ARGS adds options of the router under trial.
set extra [expr {[info exists ::env(GROUTE_ARGS)] ? $::env(GROUTE_ARGS) : ""}]
global_route -congestion_iterations 50 -verbose -critical_nets_percentage 20 -resistance_aware {*}$extra
estimate_parasitics -global_routing
summary global
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1
write_db $flow_dir/5_groute_trial.odb
