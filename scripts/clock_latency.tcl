# Insertion delay per clock

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
puts "clock_latency: read $flow_dir/$design_input"
clock_sinks::load_constraints
clock_sinks::load_parasitics $flow_dir $design_input

# Latest late arrival at any register or macro clock pin, at each corner
# Count from the clock edge at the port, so that the wire to the first cell inside the block
# counts. The timer reads the port at 0 and puts the delay of the constraints' driving cell into
# the arrivals behind it, so the figure includes that cell. Both arrivals carry the late derates.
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
