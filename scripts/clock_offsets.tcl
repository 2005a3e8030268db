# Scheduled arrivals against the offset table

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
set offset_file [expr {[info exists ::env(CLOCK_OFFSETS)] ? $::env(CLOCK_OFFSETS) : "flow/clock_offsets.csv"}]
puts "clock_offsets: read $flow_dir/$design_input and $offset_file"
clock_sinks::load_constraints
clock_sinks::load_parasitics $flow_dir $design_input

set rows [clock_sinks::read_offsets $offset_file]
set scheduled {}
foreach row $rows {
  foreach pin [clock_sinks::row_pins $row] { dict set scheduled [get_full_name $pin] 1 }
}
set free [lmap pin [clock_sinks::sink_pins] { if {[dict exists $scheduled [get_full_name $pin]]} continue; set pin }]

# Offsets count from the mean arrival of each clock's unscheduled sinks
set achieved {}
foreach corner {slow fast} {
  set means [dict map {clock pins} [clock_sinks::arrivals $free $corner] { clock_sinks::mean [dict values $pins] }]
  foreach row $rows {
    set planned [dict get $row planned_ps]
    set values {}
    set within 0
    foreach pin [clock_sinks::row_pins $row] {
      lassign [clock_sinks::arrival $pin $corner] clock time
      if {$clock eq "" || ![dict exists $means $clock]} {
        clock_sinks::judge "[get_full_name $pin] offset at $corner (ps)" "" 0
        continue
      }
      set offset [expr {$time - [dict get $means $clock]}]
      lappend values $offset
      if {abs($offset - $planned) <= 15.0} { incr within }
      clock_sinks::judge "[get_full_name $pin] offset $planned planned, error at $corner (ps)" [expr {abs($offset - $planned)}] 15.0
    }
    set sink [dict get $row sink]
    if {[llength $values]} {
      dict set achieved $sink $corner [format %.1f [clock_sinks::mean $values]]
      dict set achieved $sink ${corner}_range [format "%.1f %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
      dict set achieved $sink $corner ""
      dict set achieved $sink ${corner}_range ""
    }
    dict set achieved $sink ${corner}_within "$within [llength [clock_sinks::row_pins $row]]"
  }
}

# Write the table with the achieved values for the hand-off
set out [open $flow_dir/clock_offsets_achieved.csv w]
puts $out "sink,planned_ps,achieved_slow_ps,achieved_fast_ps,reason,range_slow_ps,range_fast_ps,within_slow,within_fast"
foreach row $rows {
  set sink [dict get $row sink]
  set figures [lmap key {slow_range fast_range slow_within fast_within} { dict get $achieved $sink $key }]
  puts $out "$sink,[dict get $row planned_ps],[dict get $achieved $sink slow],[dict get $achieved $sink fast],\"[dict get $row reason]\",[join $figures ,]"
}
close $out
puts "clock_offsets: wrote $flow_dir/clock_offsets_achieved.csv"

# Hold cells on the SRAM inputs, by the clock pin that captures each input
# Hold repair names its cells holdN. A chain of them is followed back from each macro
# input to the first other driver.
set block [ord::get_db_block]
set out [open $flow_dir/clock_offsets_hold.csv w]
puts $out "clock_pin,inputs,repaired_inputs,hold_cells,worst_hold_ps,cells,instances"
foreach clock_pin [clock_sinks::macro_clock_pins] {
  set instance [sta::sta_to_db_inst [$clock_pin instance]]
  set inputs 0
  set repaired 0
  set worst ""
  set cells {}
  set masters {}
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [clock_sinks::sta_pin $iterm]
    if {![llength [get_timing_edges -from $clock_pin -to $pin]]} continue
    incr inputs
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    set net [$iterm getNet]
    set chain 0
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL" || ![regexp {^hold[0-9]+$} [$driver getName]]} break
      incr chain
      if {[dict exists $cells [$driver getName]]} break
      dict set cells [$driver getName] 1
      dict incr masters [[$driver getMaster] getName]
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$chain} { incr repaired }
  }
  if {!$inputs} { error "no input of [get_full_name $clock_pin] is captured by it" }
  set summary [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { string cat $master " " $count }] "; "]
  puts $out [join [list [get_full_name $clock_pin] $inputs $repaired [dict size $cells] \
                     [expr {$worst eq "" ? "" : [format %.1f $worst]}] "\"$summary\"" "\"[join [lsort -dictionary [dict keys $cells]] " "]\""] ,]
  puts [format "clock_offsets: %s captures %d inputs, %d behind %d hold cells" [get_full_name $clock_pin] $inputs $repaired [dict size $cells]]
}
close $out
puts "clock_offsets: wrote $flow_dir/clock_offsets_hold.csv"
clock_sinks::verdict clock_offsets
