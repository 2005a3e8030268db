# Skew and port register spread

set design_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]
source flow/common.tcl
source scripts/clock_sinks.tcl
set offset_file [expr {[info exists ::env(CLOCK_OFFSETS)] ? $::env(CLOCK_OFFSETS) : "flow/clock_offsets.csv"}]
puts "clock_skew: read $flow_dir/$design_input and $offset_file"
clock_sinks::load_constraints
clock_sinks::load_parasitics $flow_dir $design_input

# Leave out the scheduled sinks
set scheduled {}
foreach row [clock_sinks::read_offsets $offset_file] {
  foreach pin [clock_sinks::row_pins $row] { dict set scheduled [get_full_name $pin] 1 }
}
set free [lmap pin [clock_sinks::sink_pins] { if {[dict exists $scheduled [get_full_name $pin]]} continue; set pin }]
set ports [lmap pin [clock_sinks::port_register_pins] { if {[dict exists $scheduled [get_full_name $pin]]} continue; set pin }]

namespace eval clock_skew {
  # Pins of the early (min) or late (max) clock path to a pin, from the clock port on
  proc clock_path {pin scene side} {
    set vertex [lindex [$pin vertices] 0]
    set names {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> tag_scene]} continue
      if {$tag_scene ne $scene} continue
      set names [$path pins]
      if {[get_full_name [lindex $names 0]] eq [get_full_name $pin]} { set names [lreverse $names] }
      break
    }
    $paths finish
    if {![llength $names]} { error "no $side clock path to [get_full_name $pin] at $scene" }
    return $names
  }

  # Skew with the derates: the largest late arrival at one sink less the early arrival at another,
  # with the pessimism of their common clock path taken out. The pairs are drawn from the latest
  # and earliest sinks, since the common path's credit is at most the derates' share of it.
  proc derated_skew {pins scene {count 40}} {
    set early {}
    set late {}
    foreach pin $pins {
      set low [clock_sinks::arrival $pin $scene min]
      set high [clock_sinks::arrival $pin $scene max]
      if {![llength $low] || ![llength $high]} continue
      lappend early [list $pin [lindex $low 1]]
      lappend late [list $pin [lindex $high 1]]
    }
    if {![llength $early]} { return {} }
    set early [lrange [lsort -real -index 1 $early] 0 [expr {$count - 1}]]
    set late [lrange [lsort -real -decreasing -index 1 $late] 0 [expr {$count - 1}]]
    set worst ""
    set paths {}
    foreach entry [concat $early $late] {
      set pin [lindex $entry 0]
      set name [get_full_name $pin]
      if {![dict exists $paths $name/min]} {
        dict set paths $name/min [clock_path $pin $scene min]
        dict set paths $name/max [clock_path $pin $scene max]
      }
    }
    foreach high $late {
      lassign $high late_pin late_time
      set late_path [dict get $paths [get_full_name $late_pin]/max]
      foreach low $early {
        lassign $low early_pin early_time
        if {$early_pin eq $late_pin} continue
        set early_path [dict get $paths [get_full_name $early_pin]/min]

        # credit the common path
        set common ""
        foreach a $late_path b $early_path {
          if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
          set common $a
        }
        set credit 0.0
        if {$common ne ""} {
          set credit [expr {[lindex [clock_sinks::arrival $common $scene max] 1] - [lindex [clock_sinks::arrival $common $scene min] 1]}]
        }
        set skew [expr {$late_time - $early_time - $credit}]
        if {$worst eq "" || $skew > [lindex $worst 0]} {
          set worst [list $skew [get_full_name $late_pin] [get_full_name $early_pin] [expr {$common eq "" ? "" : [get_full_name $common]}] $credit]
        }
      }
    }
    return $worst
  }

}

foreach corner {slow fast} {
  # Skew among unscheduled sinks, with the derates
  dict for {clock pins} [clock_sinks::arrivals $free $corner] {
    set times [dict values $pins]
    puts [format "clock_skew: %s at %s, %d unscheduled sinks, spread of mean arrivals %.1f ps" $clock $corner [llength $times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set worst [clock_skew::derated_skew [dict keys $pins] $corner]
    if {[llength $worst]} {
      lassign $worst skew late early common credit
      puts [format "clock_skew: %s at %s, late %s, early %s, common path to %s credited %.1f ps" $clock $corner $late $early $common $credit]
    } else {
      set skew ""
    }
    clock_sinks::judge "$clock skew with derates at $corner (ps)" $skew 80.0
  }

  # Port registers around their mean
  dict for {clock pins} [clock_sinks::arrivals $ports $corner] {
    set times [dict values $pins]
    set mean [clock_sinks::mean $times]
    set spread 0.0
    dict for {pin time} $pins {
      if {abs($time - $mean) > $spread} { set spread [expr {abs($time - $mean)}]; set worst [get_full_name $pin] }
    }
    puts [format "clock_skew: %s at %s, %d port registers, mean %.1f ps, farthest %s" $clock $corner [llength $times] $mean $worst]
    clock_sinks::judge "$clock port register spread from mean at $corner (ps)" $spread 20.0
  }
}
clock_sinks::verdict clock_skew
