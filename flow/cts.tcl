# Clock tree synthesis

set design_input 3_place.odb
source flow/common.tcl
source scripts/clock_sinks.tcl

set sdc constraints/rxl_top.func.sdc
set ::clock_tree_built 0
read_sdc $sdc

namespace eval clock_adjust {
  variable window 6.0
  variable upsize {
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  }

  # Balancing buffers from the least delay to the most, so that a group moves in steps of a few ps
  # Every step drives a leaf of about 35 clock pins within 60 ps of slew at TT, so the delay
  # comes from the threshold voltage and not from a weak drive. A group that needs more than
  # the last step gets a second buffer.
  variable ladder {
    BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R
    BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_R
  }

  proc db_pin {pin} { return [sta::sta_to_db_pin $pin] }

  proc sta_net {net} {
    return [get_nets [string map {\\ ""} [$net getName]]]
  }

  proc is_tree_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
  }

  proc driver_inst {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
  }

  proc center {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[clock_sinks::mean $xs] / $units}] [expr {[clock_sinks::mean $ys] / $units}]]
  }

  # Clock pins grouped by the net that drives them
  proc by_net {pins} {
    set groups {}
    foreach pin $pins {
      set iterm [db_pin $pin]
      dict lappend groups [$iterm getNet] $pin
    }
    return $groups
  }

  # Delay a group by stepping its own buffer down the ladder; false when it has none to step
  proc slow_down {net pins prefix {steps 1}} {
    variable ladder
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![own_buffer $driver $net $pins $prefix]} { return 0 }
    set step [lsearch -exact $ladder [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} { return 0 }
    replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {min($step + $steps, [llength $ladder] - 1)}]]
    return 1
  }

  # Delay a group by a new buffer at its center
  proc delay {net pins prefix} {
    variable ladder
    set iterms [lmap pin $pins { db_pin $pin }]
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pins -location [center $iterms] \
      -buffer_name ${prefix}_buffer -net_name ${prefix}_net
  }

  # True when the buffer is this script's own and drives only the group
  proc own_buffer {driver net pins prefix} {
    return [expr {[string match "${prefix}_buffer*" [$driver getName]] && [$net getITermCount] - 1 == [llength $pins]}]
  }

  # Remove tree buffers left without loads, up the tree
  proc prune {net} {
    while {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      set driver [driver_inst $net]
      if {$driver eq "NULL" || ![is_tree_buffer $driver]} return
      set parent [[$driver findITerm A] getNet]
      delete_instance [get_cells [$driver getName]]
      delete_net [get_nets [$net getName]]
      set net $parent
    }
  }

  # Speed a late group: step its own buffer up the ladder or take it out, else tap scheduled
  # pins one level up, else upsize the tree buffer that drives the group
  proc hasten {net pins prefix} {
    variable upsize
    variable ladder
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { return 0 }
    if {[own_buffer $driver $net $pins $prefix]} {
      set step [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$step > 0} {
        replace_cell [get_cells [$driver getName]] [lindex $ladder [expr {$step - 1}]]
        return 1
      }
      set parent [[$driver findITerm A] getNet]
      set from [get_nets [$net getName]]
      set to [get_nets [$parent getName]]
      foreach pin $pins {
        disconnect_pin $from $pin
        connect_pin $to $pin
      }
      prune $net
      return 1
    }
    if {$prefix eq "clock_offset"} { return [tap_up $net $pins] }
    set master [[$driver getMaster] getName]
    if {![dict exists $upsize $master]} { return 0 }
    replace_cell [get_cells [$driver getName]] [dict get $upsize $master]
    return 1
  }

  # Bring each group of pins to within the window of its targets, {pin {corner ps}}. A group's
  # error at each corner is the mean of its pins' errors there. With judge "mean" the group's
  # error is the mean over both corners. With judge "later" it is the later of the two, because
  # the ladder's R buffers scale less from SS to FF than the tree, and a group steered to its
  # FF target by the mean would overshoot at SS and become the clock's latest sink.
  proc steer {label prefix targets rounds {judge mean}} {
    variable window
    for {set round 1} {$round <= $rounds} {incr round} {
      # Legalize before each measurement, because a buffer inserted in the noc fences moves
      # out of them at legalization and takes its leaf along
      detailed_placement
      estimate_parasitics -placement
      worst_slack -max
      set errors {}
      set worst 0.0
      dict for {net pins} [by_net [dict keys $targets]] {
        set values {slow {} fast {}}
        foreach pin $pins {
          foreach corner {slow fast} {
            lassign [clock_sinks::arrival $pin $corner] clock time
            if {$time eq ""} { error "[get_full_name $pin] has no propagated clock" }
            set error [expr {$time - [dict get $targets $pin $corner]}]
            set worst [expr {max($worst, abs($error))}]
            dict lappend values $corner $error
          }
        }
        set slow [clock_sinks::mean [dict get $values slow]]
        set fast [clock_sinks::mean [dict get $values fast]]
        switch -- $judge {
          mean { set error [expr {($slow + $fast) / 2.0}] }
          later { set error [expr {max($slow, $fast)}] }
          default { error "steer: unknown judge $judge" }
        }
        dict set errors $net [list $error $pins]
      }

      # Delay early groups: swaps first, then new buffers, with an estimate after each kind,
      # because a swap and an insertion with no estimate between them left it inconsistent
      set moves 0
      set inserts {}
      dict for {net entry} $errors {
        lassign $entry error pins
        if {$error >= -$window} continue
        if {[slow_down $net $pins $prefix [expr {max(1, int(-$error / 6.0))}]]} {
          incr moves
        } else {
          lappend inserts $net $pins
        }
      }
      estimate_parasitics -placement
      foreach {net pins} $inserts {
        delay $net $pins $prefix
        incr moves
      }
      estimate_parasitics -placement

      # Speed up late groups. The estimate is refreshed after each change, because a
      # reconnection followed by other edits before an estimate left it inconsistent (EST-0104).
      dict for {net entry} $errors {
        lassign $entry error pins
        if {$error > $window && [hasten $net $pins $prefix]} {
          estimate_parasitics -placement
          incr moves
        }
      }
      puts [format "cts: %s round %d, worst error %.1f ps, %d groups moved" $label $round $worst $moves]
      if {!$moves} break
    }
  }

  # Feed a late group of scheduled pins through a buffer of its own, tapped one level up the tree,
  # so that the later steering only has to add delay
  # A macro's clock pins get a tap of their own, because a tap shared with registers sits at
  # their common center and the wire to the macro makes it late.
  proc tap_up {net pins} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_tree_buffer $driver] || [string match clock_* [$driver getName]]} { return 0 }
    set parent [[$driver findITerm A] getNet]
    set groups {}
    foreach pin $pins {
      set inst [[db_pin $pin] getInst]
      dict lappend groups [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}] $pin
    }
    dict for {owner group} $groups {
      set iterms [lmap pin $group { db_pin $pin }]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $group -location [center $iterms] \
        -buffer_name clock_tap_buffer -net_name clock_tap_net
      estimate_parasitics -placement
      set handle [clock_sinks::sta_pin [[driver_inst [[lindex $iterms 0] getNet]] findITerm A]]
      disconnect_pin [sta_net $net] $handle
      connect_pin [sta_net $parent] $handle
      estimate_parasitics -placement
    }
    prune $net
    estimate_parasitics -placement
    return 1
  }

  # Inner nets of the tree below a root net, each with the tree-buffer inputs that it drives
  proc inner_nets {root} {
    set inner {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
        dict lappend inner $net $iterm
        set out [[[$iterm getInst] getFirstOutput] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
    return $inner
  }

  # Clock gate whose gated net a clock pin hangs below, or NULL
  proc gate_above {iterm} {
    set net [$iterm getNet]
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "NULL"} { return NULL }
      if {[regexp {^ICG} [[$driver getMaster] getName]]} { return $driver }
      set input [$driver findITerm A]
      if {$input eq "NULL"} { return NULL }
      set net [$input getNet]
    }
  }

  # Leaf nets of the tree below a root net: those that drive flops
  proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set leaves $net 1
        } elseif {[is_tree_buffer $inst]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} { lappend queue $out }
        }
      }
    }
    return [dict keys $leaves]
  }
}

# Pre-tree direction of each scheduled sink
set offset_file flow/clock_offsets.csv
if {[info exists ::env(CLOCK_OFFSETS)]} { set offset_file $::env(CLOCK_OFFSETS) }
set offset_rows [clock_sinks::read_offsets $offset_file]
estimate_parasitics -placement
foreach row $offset_rows {
  set capture {}
  set launch {}
  foreach pin [clock_sinks::row_pins $row] {
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_clock] || [get_property $other is_register_clock]} continue
      set slack [get_property $other slack_max]
      if {![string is double -strict $slack]} continue
      if {[get_property $other direction] eq "input"} { lappend capture $slack } else { lappend launch $slack }
    }
  }
  set capture [expr {[llength $capture] ? [tcl::mathfunc::min {*}$capture] : "none"}]
  set launch [expr {[llength $launch] ? [tcl::mathfunc::min {*}$launch] : "none"}]
  set wants [expr {$capture eq "none" || ($launch ne "none" && $launch < $capture) ? "earlier" : "later"}]
  puts "cts: [dict get $row sink] capture slack $capture, launch slack $launch, wants its clock $wants, planned [dict get $row planned_ps] ps"
}

# Take the macro clock pins off the tree builder's macro tree
set macro_clocks {}
foreach pin [clock_sinks::macro_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins disconnected"

# Swap the clock gates to strong SLVT cells
# The RTL instantiates the smallest RVT gate, whose slow edge at SS added to every gated branch.
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
  replace_cell $cell ICGx4_ASAP7_75t_SL
}

# Bring the core_clk pin level with the core's center
# The pin moves up the west edge to mid-height here rather than in the floorplan, because
# placement runs with ideal clocks and a pin moved there changes the placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set wanted [expr {([$core yMin] + [$core yMax]) / 2}]
set track [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] 0]
foreach candidate [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
  if {abs($candidate - $wanted) < abs($track - $wanted)} { set track $candidate }
}
set pin_y [expr {$track / double($dbu)}]
place_pin -pin_name core_clk -layer M6 -location [list 0.0345 $pin_y] -pin_size {0.069 0.032}
puts [format "cts: core_clk pin at (0.0, %.3f)" $pin_y]

# Build the trees
# SLVT buffers keep the insertion delay at SS within its limit. The tree builder found no
# master for its dummy loads (CTS-0118), so it runs without them. It builds the tree to the
# 30 clock gates as a macro tree, and by default clustered them in fours over up to 168 um,
# so that each gate sat at the end of a long wire. Clusters of at most 40 um keep the gates
# of one channel or one bank pair together.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40
set_propagated_clock [all_clocks]

set port_net [[$block findBTerm core_clk] getNet]

# Upsize the repair buffers on the core_clk trunk
# The tree builder's repair of the wire to the tree roots chose BUFx6f cells. BUFx16f cells
# take about 8 ps off every sink at SS.
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} continue
    replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_SL
    lappend queue [[$inst getFirstOutput] getNet]
  }
}

# Remove the tree builder's delay buffers
# It balances every gated tree against the slowest, band_clk's 1116 sinks behind a gate at
# the end of the gate tree, and so put four to six delay buffers (90 to 120 ps at SS) ahead
# of the free registers and most gates. The deep gated trees are fed higher up below instead,
# and the balancing steps further down delay the leaves that come out early.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers [$inst getName] }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
puts "cts: [llength $delay_buffers] delay buffers removed"

# Legalize the tree before reading arrivals
# The tree builder places buffers inside the exclusive noc fences, and a legalization after
# the balancing would move them out and shift the leaves behind them.
detailed_placement

# Rehang the registers far from their leaf
# The builder's clustering can give a leaf registers far apart and repair the long leaf net
# with wire buffers, and such a group then sets the latest arrival of its clock. A register
# more than 40 um from its leaf buffer, wire buffers included, moves to the nearest leaf
# buffer of the same tree.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} { dict lappend leaf_drivers $tree $inst }
}
set emptied {}
set rehung 0
dict for {tree drivers} $leaf_drivers {
  foreach driver $drivers {
    set box [$driver getBBox]
    set queue [list [[$driver getFirstOutput] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match wire* [$inst getName]] && [clock_adjust::is_tree_buffer $inst]} {
          lappend queue [[$inst getFirstOutput] getNet]
          continue
        }
        set sink [$inst getBBox]
        set far [expr {(abs([$sink xMin] - [$box xMin]) + abs([$sink yMin] - [$box yMin])) / double($units)}]
        if {$far <= 40.0} continue
        set best NULL
        foreach other $drivers {
          if {$other eq $driver} continue
          set other_box [$other getBBox]
          set distance [expr {(abs([$sink xMin] - [$other_box xMin]) + abs([$sink yMin] - [$other_box yMin])) / double($units)}]
          if {$best eq "NULL" || $distance < $best_distance} { set best $other; set best_distance $distance }
        }
        if {$best eq "NULL" || $best_distance >= $far} continue
        set handle [clock_sinks::sta_pin $iterm]
        disconnect_pin [clock_adjust::sta_net $net] $handle
        connect_pin [clock_adjust::sta_net [[$best getFirstOutput] getNet]] $handle
        puts [format "cts: %s moves from %s (%.0f um) to %s (%.0f um)" [get_full_name $handle] \
          [$driver getName] $far [$best getName] $best_distance]
        incr rehung
      }
      if {[$net getITermCount] == 1} { lappend emptied [$net getName] }
    }
  }
}
foreach name $emptied {
  set net [$block findNet $name]
  if {$net ne "NULL"} { clock_adjust::prune $net }
}
puts "cts: $rehung registers moved to a nearer leaf, [llength $emptied] nets emptied"

# Split far sinks off the tree buffers
# The tree builder gives a gated tree of under 200 sinks no leaf buffers, so its inner buffers
# drive registers themselves, and the rehang above sees only leaf buffers. Sinks more than
# 40 um from such a buffer, with others near it, get a buffer of their own halfway along the
# wire, to keep the clock slew of the far pins.
estimate_parasitics -placement
set tree_buffers [lsort [lmap inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![clock_adjust::is_tree_buffer $inst]} continue
  $inst getName
}]]
set split 0
foreach name $tree_buffers {
  set driver [$block findInst $name]
  set box [$driver getBBox]
  set net [[$driver getFirstOutput] getNet]
  set near 0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [clock_adjust::is_tree_buffer [$iterm getInst]]} continue
    set sink [[$iterm getInst] getBBox]
    set distance [expr {(abs([$sink xMin] - [$box xMin]) + abs([$sink yMin] - [$box yMin])) / double($units)}]
    if {$distance > 40.0} { lappend far $iterm } else { incr near }
  }
  if {!$near || ![llength $far]} continue
  lassign [clock_adjust::center $far] x y
  set location [list [expr {($x + [$box xMin] / double($units)) / 2.0}] [expr {($y + [$box yMin] / double($units)) / 2.0}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap iterm $far { clock_sinks::sta_pin $iterm }] \
    -location $location -buffer_name clock_split_buffer -net_name clock_split_net
  estimate_parasitics -placement
  puts [format "cts: %d far sinks of %s get a buffer at (%.1f, %.1f)" [llength $far] $name {*}$location]
  incr split
}
puts "cts: $split tree buffers had far sinks split off"

# Feed each deep gated tree from the core_clk tree net that fits its depth
# A gate whose own tree takes more than 110 ps gets a buffer beside the driver of the tree
# net whose arrival, plus that tree, comes nearest the mean of the free registers. Each net
# feeds one gate at most, and the buffer keeps the long wire to the gate off the tree net.
estimate_parasitics -placement
set free_times {}
set gated_times {}
dict for {pin time} [dict get [clock_sinks::arrivals [clock_sinks::sink_pins] slow] core_clk] {
  set gate [clock_adjust::gate_above [sta::sta_to_db_pin $pin]]
  if {$gate eq "NULL"} { lappend free_times $time } else { dict lappend gated_times $gate $time }
}
set target [clock_sinks::mean $free_times]
set tree_times {}
dict for {net loads} [clock_adjust::inner_nets [[$block findBTerm core_clk] getNet]] {
  set times {}
  foreach load $loads {
    set time [lindex [clock_sinks::arrival [clock_sinks::sta_pin $load] slow] 1]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times]} { dict set tree_times $net [clock_sinks::mean $times] }
}
set moves {}
dict for {gate times} $gated_times {
  set clock_pin [$gate findITerm CLK]
  set depth [expr {[clock_sinks::mean $times] - [lindex [clock_sinks::arrival [clock_sinks::sta_pin $clock_pin] slow] 1]}]
  if {$depth < 110.0} continue
  set wanted [expr {$target - $depth}]
  set box [$gate getBBox]
  set best NULL
  dict for {net time} $tree_times {
    set driver [clock_adjust::driver_inst $net]
    if {$driver eq "NULL"} continue
    set driver_box [$driver getBBox]
    set distance [expr {(abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])) / double($units)}]
    set cost [expr {abs($time + 20.0 + 0.2 * $distance - $wanted)}]
    if {$best eq "NULL" || $cost < $best_cost} { set best $net; set best_cost $cost; set best_box $driver_box }
  }
  if {$best eq "NULL"} continue
  dict unset tree_times $best
  lappend moves $clock_pin $best $best_box
  puts [format "cts: %s tree takes %.1f ps, fed from %s" [$gate getName] $depth [$best getName]]
}
set old_nets {}
foreach {clock_pin net box} $moves {
  set handle [clock_sinks::sta_pin $clock_pin]
  lappend old_nets [[$clock_pin getNet] getName]
  disconnect_pin [clock_adjust::sta_net [$clock_pin getNet]] $handle
  connect_pin [clock_adjust::sta_net $net] $handle
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $handle] \
    -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
    -buffer_name clock_gate_buffer -net_name clock_gate_net
  estimate_parasitics -placement
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { clock_adjust::prune $net }
}

# Hang each macro clock pin on the leaf of its register tree that comes nearest its planned arrival
# A leaf's arrival is the mean at its registers. Leaves driven more than 60 um away are
# passed over, and each um costs a fifth of a ps.
set scheduled {}
foreach row $offset_rows {
  foreach pin [clock_sinks::row_pins $row] { dict set scheduled [get_full_name $pin] [dict get $row planned_ps] }
}
estimate_parasitics -placement
set unscheduled [lmap pin [clock_sinks::sink_pins] {
  if {[dict exists $scheduled [get_full_name $pin]]} continue
  set pin
}]
set slow_arrivals [clock_sinks::arrivals $unscheduled slow]
set means [dict map {clock times} $slow_arrivals { clock_sinks::mean [dict values $times] }]
set leaf_arrival {}
dict for {clock times} $slow_arrivals {
  dict for {net pins} [clock_adjust::by_net [dict keys $times]] {
    dict set leaf_arrival $net [list $clock [clock_sinks::mean [lmap pin $pins { dict get $times $pin }]]]
  }
}
foreach {iterm root} $macro_clocks {
  set pin [$iterm getBBox]
  set name [get_full_name [clock_sinks::sta_pin $iterm]]
  set best NULL
  foreach net [clock_adjust::leaf_nets $root] {
    if {![dict exists $leaf_arrival $net]} continue
    lassign [dict get $leaf_arrival $net] clock time
    set box [[clock_adjust::driver_inst $net] getBBox]
    set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($units)}]
    if {$distance > 60.0} continue
    set cost [expr {abs($time - [dict get $means $clock] - [dict get $scheduled $name]) + 0.2 * $distance}]
    if {$best eq "NULL" || $cost < $best_cost} { set best $net; set best_cost $cost }
  }
  if {$best eq "NULL"} {
    set best_distance 0
    foreach net [clock_adjust::leaf_nets $root] {
      set box [[clock_adjust::driver_inst $net] getBBox]
      set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      if {$best eq "NULL" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq "NULL"} { set best $root }
  }
  $iterm connect $best
  puts "cts: $name hung on [$best getName]"
}

# Give each macro planned early a branch of its own
# A leaf of the balanced tree comes at most a few ps before the mean, so a macro planned 30 ps
# or more ahead gets a buffer placed beside the driver of the inner tree net whose arrival
# fits its plan, and only that buffer loads the net. The long wire to the macro is on the
# buffer's own net, because macro pins hung straight on inner nets slow every leaf below
# them. Each net serves one macro, because the steering below gathers the pins of one net
# behind a single tap buffer at their center.
estimate_parasitics -placement
set branched {}
foreach {iterm root} $macro_clocks {
  set name [get_full_name [clock_sinks::sta_pin $iterm]]
  set planned [dict get $scheduled $name]
  if {$planned > -30.0} continue
  set pin [$iterm getBBox]
  worst_slack -max
  set clock [lindex [clock_sinks::arrival [clock_sinks::sta_pin $iterm] slow] 0]
  if {$clock eq ""} { error "$name has no propagated clock" }
  set target [expr {[dict get $means $clock] + $planned}]
  set best NULL
  dict for {net loads} [clock_adjust::inner_nets $root] {
    set driver [clock_adjust::driver_inst $net]
    if {$driver eq "NULL" || [dict exists $branched $net]} continue
    set times {}
    foreach load $loads {
      set time [lindex [clock_sinks::arrival [clock_sinks::sta_pin $load] slow] 1]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} continue
    set box [$driver getBBox]
    set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($units)}]
    set predicted [expr {[clock_sinks::mean $times] + 20.0 + 0.2 * $distance}]
    set cost [expr {abs($predicted - $target)}]
    if {$best eq "NULL" || $cost < $best_cost} { set best $net; set best_cost $cost; set best_box $box }
  }
  if {$best eq "NULL"} { error "no inner net of the tree serves $name" }
  dict set branched $best 1
  set leaf [$iterm getNet]
  set handle [clock_sinks::sta_pin $iterm]
  disconnect_pin [clock_adjust::sta_net $leaf] $handle
  connect_pin [clock_adjust::sta_net $best] $handle
  estimate_parasitics -placement
  set location [list [expr {[$best_box xMin] / double($units)}] [expr {[$best_box yMin] / double($units)}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [clock_sinks::sta_pin $iterm]] -location $location \
    -buffer_name clock_offset_buffer -net_name clock_offset_net
  estimate_parasitics -placement
  puts [format "cts: %s branches from %s, planned %.0f ps" $name [$best getName] $planned]
}

# Port registers of each clock, balanced after the other leaves
set port_pins [lmap pin [clock_sinks::port_register_pins] {
  if {[dict exists $scheduled [get_full_name $pin]]} continue
  set pin
}]
set port_names {}
foreach pin $port_pins { dict set port_names [get_full_name $pin] 1 }

# Bring early leaves of each clock toward its latest
# Gated and free branches come out of the tree builder up to 100 ps apart at SS, so leaves
# more than 25 ps ahead of the latest sink are delayed to 12 ps ahead of it. The window is
# narrow because the derates alone add about 30 ps of skew.
estimate_parasitics -placement
set other_pins [lmap pin [clock_sinks::sink_pins] {
  set name [get_full_name $pin]
  if {[dict exists $scheduled $name] || [dict exists $port_names $name]} continue
  set pin
}]
set all_pins [concat $other_pins $port_pins]
set by_corner [dict create slow [clock_sinks::arrivals $all_pins slow] fast [clock_sinks::arrivals $all_pins fast]]
dict for {clock all_times} [dict get $by_corner slow] {
  set latest {}
  foreach corner {slow fast} {
    dict set latest $corner [tcl::mathfunc::max {*}[dict values [dict get $by_corner $corner $clock]]]
  }
  set times [dict filter $all_times script {pin time} { expr {![dict exists $port_names [get_full_name $pin]]} }]
  set targets {}
  dict for {net pins} [clock_adjust::by_net [dict keys $times]] {
    set early [clock_sinks::mean [lmap pin $pins { dict get $times $pin }]]
    if {$early > [dict get $latest slow] - 25.0} continue
    foreach pin $pins {
      foreach corner {slow fast} {
        set scale [expr {$corner eq "slow" ? 1.0 : 0.65}]
        dict set targets $pin $corner [expr {[dict get $latest $corner] - 12.0 * $scale}]
      }
    }
  }
  if {[dict size $targets]} { clock_adjust::steer "$clock early leaves" clock_skew $targets 12 later }
}

# Balance the port registers of each clock on the mean of its unscheduled sinks
# Sign-off times the ports against the mean arrival of every sink of the clock and holds the
# port registers within 5% of the period of it. This step runs after the early leaves, which
# raise that mean, and since only delay is cheap to add at a leaf, most groups are delayed.
estimate_parasitics -placement
set unscheduled [lmap pin [clock_sinks::sink_pins] {
  if {[dict exists $scheduled [get_full_name $pin]]} continue
  set pin
}]
set means {}
foreach corner {slow fast} {
  dict for {clock times} [clock_sinks::arrivals $unscheduled $corner] {
    dict set means $corner $clock [clock_sinks::mean [dict values $times]]
  }
}
dict for {clock times} [clock_sinks::arrivals $port_pins slow] {
  set targets {}
  foreach pin [dict keys $times] {
    foreach corner {slow fast} { dict set targets $pin $corner [dict get $means $corner $clock] }
  }
  clock_adjust::steer "$clock port registers" clock_balance $targets 12 later
}

# Apply the planned offsets against the mean of each clock's unscheduled sinks
estimate_parasitics -placement
set unscheduled [lmap pin [clock_sinks::sink_pins] {
  if {[dict exists $scheduled [get_full_name $pin]]} continue
  set pin
}]
set targets {}
foreach corner {slow fast} {
  set means [dict map {clock times} [clock_sinks::arrivals $unscheduled $corner] { clock_sinks::mean [dict values $times] }]
  foreach row $offset_rows {
    foreach pin [clock_sinks::row_pins $row] {
      lassign [clock_sinks::arrival $pin $corner] clock time
      if {$clock eq ""} { error "[get_full_name $pin] has no propagated clock" }
      dict set targets $pin $corner [expr {[dict get $means $clock] + [dict get $row planned_ps]}]
    }
  }
}
clock_adjust::steer "scheduled sinks" clock_offset $targets 8

# Start the noc_clk and cfg_clk trees close to the core_clk tree
# In scan shift one tester clock drives all three trees and every port is timed against their
# common mean, which the 8,000 core_clk registers set. Each root is delayed to within 10 ps of
# core_clk's mean arrival, so that the noc_out and AXI4-Lite outputs keep their hold. noc_clk
# stops at 300 ps, which leaves the tree's spread and routing under the 350 ps insertion limit;
# cfg_clk has no insertion limit, and the paths from cfg_clk into core_clk, timed as
# synchronous, have the setup to take the later cfg_clk tree.
proc mean_arrival {clock} {
  estimate_parasitics -placement
  set arrivals [clock_sinks::arrivals [clock_sinks::sink_pins] slow]
  return [clock_sinks::mean [dict values [dict get $arrivals $clock]]]
}
foreach {clock lead ceiling} {noc_clk 10.0 300.0 cfg_clk 10.0 1000.0} {
  for {set added 0} {$added < 24} {incr added} {
    set target [expr {min([mean_arrival core_clk] - $lead, $ceiling)}]
    set mean [mean_arrival $clock]
    puts [format "cts: %s mean arrival %.1f ps, target %.1f ps" $clock $mean $target]
    if {$mean > $target - 15.0} break
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
    set center [clock_adjust::center [lmap pin $loads { sta::sta_to_db_pin $pin }]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads -location $center \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
  }
}

# Legalize the tree and offset buffers
detailed_placement
estimate_parasitics -placement

# Constraints with the built tree
# The test controls are left free, as in placement, so that hold repair covers the
# shift paths. Their own paths are not timed.
set ::clock_tree_built 1
source $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# Show the clock path to the latest sink of each clock
set latest {}
dict for {clock times} [clock_sinks::arrivals [clock_sinks::sink_pins] slow] {
  set pin [lindex [lsort -stride 2 -index 1 -real -decreasing $times] 0]
  puts "cts: latest $clock sink [get_full_name $pin] at [format %.1f [dict get $times $pin]] ps"
  report_checks -from $pin -path_delay max -corner slow -format full_clock_expanded
}

# Repair setup, then hold
# Hold keeps 5 ps, because flat timing at the top reads hold inside a block a few ps worse.
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 5
join_fences
detailed_placement
check_placement
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $flow_dir/4_cts.odb
