# Clock sink queries

namespace eval clock_sinks {
  # Read the offset table: one row per sink pattern with its plan in ps and the reason
  proc read_offsets {file} {
    if {![file exists $file]} { error "offset table $file not found" }
    set rows {}
    set handle [open $file]
    set header ""
    while {[gets $handle line] >= 0} {
      if {[string trim $line] eq "" || [string match "#*" $line]} continue
      set fields [split_csv $line]
      if {$header eq ""} { set header $fields; continue }
      set row {}
      foreach key $header value $fields { dict set row $key $value }
      foreach key {sink planned_ps reason} {
        if {![dict exists $row $key] || [dict get $row $key] eq ""} { error "$file: row without $key: $line" }
      }
      if {![string is double -strict [dict get $row planned_ps]]} { error "$file: planned_ps is not a number: $line" }
      lappend rows $row
    }
    close $handle
    if {![llength $rows]} { error "$file holds no sink" }
    return $rows
  }

  proc split_csv {line} {
    set fields {}
    while {[regexp {^\s*("([^"]*)"|[^,]*)\s*(,|$)(.*)$} $line -> raw quoted separator rest]} {
      lappend fields [expr {[string index $raw 0] eq "\"" ? $quoted : [string trim $raw]}]
      if {$separator eq ""} break
      set line $rest
    }
    return $fields
  }

  # Pins that a table row names; a row that matches nothing is an error
  proc row_pins {row} {
    set pins [get_pins -quiet [dict get $row sink]]
    if {![llength $pins]} { error "offset table sink [dict get $row sink] matches no pin" }
    return $pins
  }

  # Macro clock pins, found by their Liberty clock attribute
  proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} { error "no Liberty view of [$master getName]" }
      foreach port [get_lib_pins -of_objects $cell -filter "is_clock"] {
        lappend pins [get_pins "[$inst getName]/[get_property $port name]"]
      }
    }
    return $pins
  }

  # Pins without repeats, in the order of their names
  # The timer's handles are addresses, so an order by handle changes with the checkout path and
  # the environment, and the tree stage's buffers with it.
  proc by_name {pins} {
    set named {}
    foreach pin $pins { dict set named [get_full_name $pin] $pin }
    return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
  }

  # Flop and macro clock pins, clock gates excluded
  proc sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      if {[regexp {^ICG} [get_property [$pin instance] ref_name]]} continue
      lappend pins $pin
    }
    return [by_name [concat $pins [macro_clock_pins]]]
  }

  # {clock arrival_ps} at a pin for one scene: the early (min) or late (max) rising arrival, with
  # the derates, or midway between the two (mid)
  proc arrival {pin scene {side mid}} {
    set vertex [lindex [$pin vertices] 0]
    set values {}
    set clock ""
    foreach path_side [expr {$side eq "mid" ? {min max} : [list $side]}] {
      set paths [$vertex path_iterator rise $path_side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> tag_scene tag_clock]} continue
        if {$tag_scene ne $scene} continue
        set clock $tag_clock
        lappend values [expr {[$path arrival] * 1e12 - [[sta::find_clock $clock] time rise] * 1e12}]
      }
      $paths finish
    }
    if {![llength $values]} { return {} }
    switch $side {
      min { return [list $clock [tcl::mathfunc::min {*}$values]] }
      max { return [list $clock [tcl::mathfunc::max {*}$values]] }
      default { return [list $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]] }
    }
  }

  # {clock {pin arrival ...}} for a list of pins in one scene; pins without a propagated clock are left out
  proc arrivals {pins scene {side mid}} {
    worst_slack -max
    set found {}
    foreach pin $pins {
      set result [arrival $pin $scene $side]
      if {![llength $result]} continue
      dict set found [lindex $result 0] $pin [lindex $result 1]
    }
    return $found
  }

  # Registers on paths from or to ports, as clock pins
  # The asynchronous resets are left out, because they reach only the first stages of the
  # synchronizers, whose timing is bounded by a maximum delay and not by a port budget.
  proc port_register_pins {} {
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {_rst_n$}]
    set ends [get_fanout -from [get_ports $inputs] -endpoints_only -flat -trace_arcs enabled]
    set starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
    set cells {}
    foreach pin [concat $ends $starts] {
      set inst [$pin instance]
      if {[$inst parent] eq "NULL"} continue
      dict set cells [get_full_name $inst] 1
    }
    set pins {}
    foreach name [lsort [dict keys $cells]] {
      foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"] { lappend pins $pin }
    }
    return $pins
  }

  proc mean {values} {
    if {![llength $values]} { return 0.0 }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
}

namespace eval clock_sinks {
  # Functional constraints with the built tree
  proc load_constraints {{sdc constraints/rxl_top.func.sdc}} {
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    set_propagated_clock [all_clocks]
    puts "read constraints $sdc"
  }

  # Extracted parasitics where the database is routed, else estimates from placement
  proc load_parasitics {flow_dir design_input} {
    set stem [file rootname $design_input]
    set spef $flow_dir/$stem.spef
    if {[file exists $spef] && [file mtime $spef] >= [file mtime $flow_dir/$design_input]} {
      read_spef -corner slow $spef
      read_spef -corner fast $spef
      puts "read parasitics $spef"
    } elseif {[grt::have_detailed_route [ord::get_db_block]]} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
      set spef $flow_dir/${stem}_measure.spef
      write_spef $spef
      read_spef -corner slow $spef
      read_spef -corner fast $spef
      puts "extracted parasitics of the routed database into $spef"
    } else {
      estimate_parasitics -placement
      puts "estimated parasitics from placement"
    }
  }

  # Print a figure against its limit and count a miss
  proc judge {label value limit {side max}} {
    variable misses
    if {![info exists misses]} { set misses 0 }
    if {$value eq "" || ![string is double -strict $value]} {
      puts "FAIL $label: cannot be computed"
      incr misses
      return
    }
    set good [expr {$side eq "max" ? $value <= $limit : $value >= $limit}]
    puts [format "%s %s: %.1f against %s %.1f" [expr {$good ? "PASS" : "FAIL"}] $label $value [expr {$side eq "max" ? "at most" : "at least"}] $limit]
    if {!$good} { incr misses }
  }

  proc verdict {script} {
    variable misses
    if {![info exists misses]} { set misses 0 }
    if {$misses} {
      puts "$script: $misses figures failed"
      exit 1
    }
    puts "$script: all figures passed"
  }
}

namespace eval clock_sinks {
  proc sta_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }

  # Every instance pin of the clock trees: buffers, inverters, gates and the sinks' clock pins
  proc tree_pins {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
      }
    }
    set seen {}
    set pins {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        lappend pins $iterm
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
          foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
          }
        }
      }
    }
    return [by_name [lmap iterm $pins { sta_pin $iterm }]]
  }

  # Worst transition at a pin in one scene, in ps
  proc pin_slew {pin scene} {
    set vertex [lindex [$pin vertices] end]
    set worst 0.0
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
      if {[string is double -strict $value]} { set worst [expr {max($worst, $value)}] }
    }
    return $worst
  }
}
