# Hold buffer area share

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
puts "hold_buffers: read $flow_dir/$design_input"

# Hold repair names its buffers holdN and the routing stage's hold mend hold_mend_N; fill, taps and macros do not count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+$|_mend_)} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold_buffers: %d hold buffers of %.1f um2 in %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
clock_sinks::judge "hold buffer share of standard cell area (%)" [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : ""}] 10.0
clock_sinks::verdict hold_buffers
