# Insertion delay per clock

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
puts "clock_latency: read $flow_dir/$design_input"

# The insertion delay counts from the clock edge at the port, with the wire inside the block
# and without the constraints' driving cell. The timer reads a port at 0 ps and puts the delay
# of its driving cell into the arrivals at the cells behind it, and a driving cell, once set,
# cannot be taken off a port. So a first session of this script reads the transition that the
# driving cell gives each clock port at SS, and this session reads the constraints with no
# driving cell on the clock ports and that transition set on them instead. The FF figure gets
# the SS transition too, which makes it slightly late.
if {[info exists ::env(CLOCK_LATENCY_PORT_SLEWS)]} {
  clock_sinks::load_constraints
  clock_sinks::load_parasitics $flow_dir $design_input
  worst_slack -max
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts [format "clock_latency-port-slew: %s %.3f" [get_full_name $source] [clock_sinks::pin_slew $source slow]]
    }
  }
  exit 0
}
set first [exec env CLOCK_LATENCY_PORT_SLEWS=1 CHECK_DB=$design_input FLOW_DIR=$flow_dir \
  openroad -exit -no_init -threads [sta::thread_count] scripts/clock_latency.tcl 2>@1]
set port_slews {}
foreach {whole port slew} [regexp -all -inline -line {^clock_latency-port-slew: (\S+) (\S+)$} $first] {
  dict set port_slews $port $slew
}
if {![dict size $port_slews]} { error "clock_latency: the first session gave no port transition:\n$first" }
rename ::set_driving_cell ::clock_latency_set_driving_cell
proc ::set_driving_cell {args} {
  set ports [lindex $args end]
  set clock_ports {}
  foreach clock [all_clocks] { foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 } }
  set kept [lmap port $ports { if {[dict exists $clock_ports [get_full_name $port]]} continue; set port }]
  if {[llength $kept]} { ::clock_latency_set_driving_cell {*}[lrange $args 0 end-1] $kept }
}
clock_sinks::load_constraints
dict for {port slew} $port_slews {
  set_input_transition $slew [get_ports $port]
  puts [format "clock_latency: %s without its driving cell, transition %.1f ps at the port" $port $slew]
}
clock_sinks::load_parasitics $flow_dir $design_input

# Latest late arrival at any register or macro clock pin, at each corner, with the late derates
set sinks [clock_sinks::sink_pins]
set limits {core_clk 350.0 noc_clk 350.0}
foreach corner {slow fast} {
  set found [clock_sinks::arrivals $sinks $corner max]
  foreach clock {core_clk cfg_clk noc_clk} {
    if {![dict exists $found $clock]} {
      clock_sinks::judge "$clock insertion delay at $corner (ps)" "" 0
      continue
    }
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set port [expr {$source eq "" ? "" : [lindex [clock_sinks::arrival $source $corner max] 1]}]
    if {$port eq ""} {
      clock_sinks::judge "$clock arrival at its port at $corner (ps)" "" 0
      continue
    }
    set times [lmap time [dict values [dict get $found $clock]] { expr {$time - $port} }]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "clock_latency: %s at %s, port %.1f ps, %d sinks, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
      $clock $corner $port [llength $times] [tcl::mathfunc::min {*}$times] [clock_sinks::mean $times] $latest]
    if {[dict exists $limits $clock]} {
      clock_sinks::judge "$clock insertion delay at $corner (ps)" $latest [dict get $limits $clock]
    }
  }
}
clock_sinks::verdict clock_latency
