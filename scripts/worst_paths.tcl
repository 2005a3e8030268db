# Worst setup and hold paths of one mode at each corner
# Reads the stage named by CHECK_DB (the final database by default) with its extracted
# parasitics, in the mode named by CHECK_MODE. It judges nothing; sign-off judges timing.

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
puts "worst_paths: read $flow_dir/$design_input in mode $mode"
clock_sinks::load_constraints constraints/rxl_top.$mode.sdc
clock_sinks::load_parasitics $flow_dir $design_input

foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_group $name -corner $corner -path_delay $side]
      if {![llength $paths]} {
        puts "worst_paths: $mode $corner $label $name: no paths"
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "worst_paths: %s %s %s %s worst slack %.1f ps" $mode $corner $label $name $slack]
    }
    puts "worst_paths: $mode $corner $label TNS [format %.1f [total_negative_slack -corner $corner -$side]] ps"
    report_checks -path_delay $side -corner $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
}

# Worst setup and hold at the macro inputs, with the macros' own derates
set macro_inputs {}
set macro_clocks [lmap pin [clock_sinks::macro_clock_pins] { get_full_name $pin }]
foreach clock_pin [clock_sinks::macro_clock_pins] {
  foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
    if {[get_full_name $pin] ni $macro_clocks} { lappend macro_inputs $pin }
  }
}
puts "worst_paths: [llength $macro_inputs] macro inputs"
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -to $macro_inputs -corner $corner -path_delay $side]
    if {![llength $paths]} {
      puts "worst_paths: $mode $corner $label at macro inputs: no paths"
      continue
    }
    set worst [lindex $paths 0]
    puts [format "worst_paths: %s %s %s at macro inputs worst slack %.1f ps at %s" $mode $corner $label \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
