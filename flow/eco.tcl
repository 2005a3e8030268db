# Timing ECO by threshold-voltage swaps
#
# The kit's L, R and SL flavours of a cell differ only in their implant layers and share their
# footprint, pins and other obstructions, so a swap between them leaves every routed wire valid.
# Cells are swapped through the timer alone and the global router is never started, because
# moving cells or rerouting nets on this database either fails or leaves open nets and worse timing.

# Extraction of the routed database, in a session of its own (called by the ECO below)
# Extraction drops the router's patches from the database in memory, and a database written
# after it would lack them.
if {[info exists ::env(ECO_EXTRACT)]} {
  set design_input 5_route.odb
  source flow/common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_eco_start.spef
  exit 0
}

# Timing of a written database in one mode at one corner, in a session of its own (called by
# the ECO below)
# The session loads that corner alone, as sign-off does. The port budgets count from the
# register nearest the mean arrival, and with both corners loaded the timer picks other
# registers, and so other paths, than sign-off.
if {[info exists ::env(ECO_SESSION)]} {
  set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set process [dict get {slow SS typical TT fast FF} $::env(ECO_SESSION_CORNER)]
  read_db $flow_dir/$::env(ECO_SESSION)
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  # The clock gates' "when" condition on their clock arc, (ENA) + (!ENA * SE), stops OpenSTA from
  # passing a rising edge while scan_en is held at 1, which leaves the gated registers out of the
  # mean arrival; sign-off reads the sequential libraries without it, and so does this session,
  # from a copy written here into the flow folder.
  set copies $flow_dir/eco_liberty/$process
  file mkdir $copies
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set library [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
      if {$group eq "SEQ"} {
        set text [exec zcat -f $library]
        set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text "" text]
        if {!$count} { error "eco: no clock-gate condition found in $library" }
        set library $copies/asap7sc7p5t_SEQ_${vt}_${process}.lib.[pid]
        set handle [open $library w]
        puts -nonewline $handle $text
        close $handle
      }
      read_liberty $library
      if {$group eq "SEQ"} { file delete $library }
    }
  }
  foreach master {fakeram_256x128 fakeregfile_64x64} { read_liberty $platform_dir/lib/NLDM/$master.lib }
  read_spef $flow_dir/5_eco_start.spef
  set ::clock_tree_built 1
  source constraints/rxl_top.$::env(ECO_SESSION_MODE).sdc
  read_spef $flow_dir/5_eco_start.spef
  puts [format "eco-session: %.3f %.3f" [worst_slack -max] [worst_slack -min]]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $::env(ECO_SESSION_MARGIN)] {
    # The path's pins run from its end to the clock source; the data path starts after the
    # launching register's clock pin, or at the input port, and the clock tree is left alone.
    set pins [lreverse [[$path_end path] pins]]
    puts "eco-session-end: [get_full_name [lindex $pins end]] [format %.1f [expr {[$path_end slack] * 1e12}]]"
    set start [lsearch -exact [lmap pin $pins { get_property $pin is_register_clock }] 1]
    foreach pin [lrange $pins [expr {$start + 1}] end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [get_property $pin is_clock]} continue
      puts "eco-session-cell: [[$iterm getInst] getName]"
    }
  }
  exit 0
}

set design_input 5_route.odb
source flow/common.tcl
set block [ord::get_db_block]
file mkdir $flow_dir/reports
set sl_share [expr {[info exists ::env(ECO_SL_SHARE)] ? $::env(ECO_SL_SHARE) : 0.25}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 30}]

set ::clock_tree_built 1
source constraints/rxl_top.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# Time the routed wires
file delete $flow_dir/5_eco_start.spef
exec env ECO_EXTRACT=1 FLOW_DIR=$flow_dir openroad -exit -no_init -threads [sta::thread_count] flow/eco.tcl >@ stdout 2>@ stderr
read_spef -corner slow $flow_dir/5_eco_start.spef
read_spef -corner fast $flow_dir/5_eco_start.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "eco: routed worst setup slack %.1f ps (TNS %.1f), hold slack %.1f ps (TNS %.1f)" \
  $setup $setup_tns $hold $hold_tns]

# Record the routed wires, to show afterwards that no net lost or changed its wiring
proc wire_record {block} {
  set record {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set record [$net getName] [list [$wire length] [$wire count]] }
  }
  return $record
}
set wires_before [wire_record $block]

# Flavours of one cell
proc flavour_split {name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} { return [list $base $vt] }
  return {}
}
set db [ord::get_db]
proc flavour_master {base vt} { return [$::db findMaster ${base}_ASAP7_75t_$vt] }

# Footprint of a master: size, pin names and shapes, and obstructions
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    # The threshold-voltage implant layers (LVTN, RVTP, SLVTN and so on) name the flavour
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "" : [regsub {^(L|R|SL|SRAM)VT(N|P)$} [$layer getName] {VT\2}]}]
    lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend shapes [lsort $obstructions]
  return $shapes
}

# Swap an instance to another flavour through the timer, after checking that the footprints
# agree; inst is the timer's instance
set footprint_cache {}
proc swap_flavour {inst vt} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  lassign [flavour_split [$master getName]] base old
  set target [flavour_master $base $vt]
  if {$target eq "NULL"} { return 0 }
  set key "$base $old $vt"
  if {![dict exists $::footprint_cache $key]} {
    dict set ::footprint_cache $key [expr {[footprint $master] eq [footprint $target]}]
    if {![dict get $::footprint_cache $key]} { puts "eco: $base differs between $old and $vt, never swapped" }
  }
  if {![dict get $::footprint_cache $key]} { return 0 }
  replace_cell $inst [lindex [get_lib_cells */[$target getName]] 0]
  return 1
}
proc flavour_of {inst} { return [lindex [flavour_split [[[sta::sta_to_db_inst $inst] getMaster] getName]] 1] }

# Instances on a path, without the clock network, ports, macros, or the hold delay cells, each
# with its pins on the path. Paths are read in full before any swap, since a swap renews the
# timing graph under them.
proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
    if {[get_property $pin is_clock]} continue
    set inst [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [string match HB* [$master getName]]} continue
    if {![llength [flavour_split [$master getName]]]} continue
    dict lappend insts $inst $pin
  }
  return $insts
}
proc failing_insts {side count {limit 0}} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -slack_max $limit] {
    dict for {inst pins} [path_insts $path_end] { dict lappend insts $inst {*}$pins }
  }
  return $insts
}

# Bring timing fully up to date and read it
proc timing_now {} {
  sta::delays_invalid
  sta::find_timing_cmd 1
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}
proc timing_text {timing} {
  lassign $timing ws wt hs ht
  return [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $ws $wt $hs $ht]
}

proc count_sl {block} {
  set cells 0
  set sl 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr sl }
  }
  return [list $cells $sl]
}

# Setup rounds
# They go on up to ECO_SETUP_TARGET, since sign-off times each corner in a session of its own
# and its port budgets then count from other registers.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 5.0}]
lassign [count_sl $block] cells sl
set sl_cap [expr {int($sl_share * $cells)}]
puts "eco: $sl of $cells standard cells are SL before the swaps; the cap is $sl_cap"
set swapped_setup 0
set undone 0
set held {}
set timing [list $setup $setup_tns $hold $hold_tns]
for {set round 1} {$round <= $rounds && [lindex $timing 0] < $setup_target && $sl < $sl_cap} {incr round} {
  set this_round {}
  foreach inst [dict keys [failing_insts max 2000 $setup_target]] {
    if {$sl >= $sl_cap} break
    set vt [flavour_of $inst]
    if {$vt eq "SL" || [dict exists $held $inst]} continue
    if {[swap_flavour $inst SL]} {
      dict set this_round $inst $vt
      incr sl
    }
  }
  set timing [timing_now]
  # Undo the swaps of this round that lie on a failing hold path while hold is worse than before
  for {set pass 0} {$pass < 5 && [lindex $timing 3] < $hold_tns - 0.5} {incr pass} {
    set found 0
    foreach inst [dict keys [failing_insts min 5000]] {
      if {[dict exists $this_round $inst]} {
        swap_flavour $inst [dict get $this_round $inst]
        dict unset this_round $inst
        dict set held $inst 1
        incr sl -1
        incr undone
        incr found
      }
    }
    set timing [timing_now]
    if {!$found} break
  }
  incr swapped_setup [dict size $this_round]
  puts "eco: setup round $round, [dict size $this_round] cells to SL, [timing_text $timing]"
  if {![dict size $this_round]} break
}
puts "eco: $swapped_setup cells swapped to SL for setup; $undone swaps undone for hold"

# Hold rounds: slow the cells of failing hold paths where setup allows
proc setup_margin {pins margin} {
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $margin} { return 0 }
  }
  return 1
}
set slower {SL L L R}
set swapped_hold 0
for {set round 1} {$round <= $rounds && [lindex $timing 2] < 0} {incr round} {
  set before $timing
  set this_round {}
  # Setup slack is read for every candidate before any swap
  set chosen {}
  dict for {inst pins} [failing_insts min 2000] {
    if {[dict exists $slower [flavour_of $inst]] && [setup_margin $pins 40]} { lappend chosen $inst }
  }
  foreach inst $chosen {
    set vt [flavour_of $inst]
    if {[swap_flavour $inst [dict get $slower $vt]]} { dict set this_round $inst $vt }
  }
  set timing [timing_now]
  # Undo the swaps of this round that lie on a failing setup path while setup is worse than before
  for {set pass 0} {$pass < 5 && ([lindex $timing 0] < [lindex $before 0] - 0.01 || [lindex $timing 1] < [lindex $before 1] - 0.5)} {incr pass} {
    set found 0
    foreach inst [dict keys [failing_insts max 5000]] {
      if {[dict exists $this_round $inst]} {
        swap_flavour $inst [dict get $this_round $inst]
        dict unset this_round $inst
        incr found
      }
    }
    set timing [timing_now]
    if {!$found} break
  }
  # A round that leaves setup or hold worse is undone in full
  if {[lindex $timing 0] < [lindex $before 0] - 0.01 || [lindex $timing 2] < [lindex $before 2] - 0.01} {
    dict for {inst vt} $this_round { swap_flavour $inst $vt }
    set timing [timing_now]
    puts "eco: hold round $round undone, [timing_text $timing]"
    break
  }
  dict for {inst vt} $this_round { if {$vt eq "SL"} { incr sl -1 } }
  incr swapped_hold [dict size $this_round]
  puts "eco: hold round $round, [dict size $this_round] cells slowed, [timing_text $timing]"
  if {![dict size $this_round]} break
}
puts "eco: $swapped_hold cells slowed for hold"

# Slew rounds
# Drivers within ECO_SLEW_MARGIN of the limit at the slow corner go one flavour faster.
# Global route repairs slew before detailed routing only, so routed hold cells can still drive
# their loads over the limit. A swap is undone where hold through the driver falls under
# ECO_SLEW_HOLD at the fast corner, or where the round leaves worst setup or hold worse.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10.0}]
set slew_hold [expr {[info exists ::env(ECO_SLEW_HOLD)] ? $::env(ECO_SLEW_HOLD) : 3.0}]
proc slew_pins {limit} {
  # The library limit is 320 ps; a design limit of limit ps makes the report list the pins
  # within the margin. Every listed line must parse.
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name lim slew slack]} {
      error "eco: slew report line not parsed: $line"
    }
    dict set pins $name $slew
  }
  return $pins
}
proc pin_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} { return [get_cells -of_objects $pin] }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}
set faster {R L L SL}
set swapped_slew 0
set slew_limit [expr {320.0 - $slew_margin}]

# Repeat the swap a flavour at a time, up to three rounds
# One step from R to L can leave a heavily loaded driver, such as a scan-enable buffer, over the limit.
for {set round 1} {$round <= 3} {incr round} {
  set before $timing
  set near [slew_pins $slew_limit]
  puts "eco: slew round $round, [dict size $near] pins within $slew_margin ps of the slew limit at the slow corner"
  set this_round {}
  dict for {name slew} $near {
    set inst [pin_driver $name]
    if {$inst eq "" || [dict exists $this_round $inst]} continue
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} continue
    set vt [flavour_of $inst]
    if {![dict exists $faster $vt]} continue
    if {[swap_flavour $inst [dict get $faster $vt]]} {
      dict set this_round $inst $vt
      puts "eco: slew at $name [format %.1f $slew] ps, [get_full_name $inst] from $vt to [dict get $faster $vt]"
    }
  }
  if {![dict size $this_round]} break
  set timing [timing_now]
  dict for {inst vt} $this_round {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst < $slew_hold} {
      swap_flavour $inst $vt
      dict unset this_round $inst
      puts "eco: [get_full_name $inst] back to $vt, hold through it [format %.1f $worst] ps"
    }
  }
  set timing [timing_now]
  if {[lindex $timing 0] < [lindex $before 0] - 0.01 || [lindex $timing 2] < min($slew_hold, [lindex $before 2]) - 0.01} {
    dict for {inst vt} $this_round { swap_flavour $inst $vt }
    set this_round {}
    set timing [timing_now]
    puts "eco: slew swaps undone, [timing_text $timing]"
  }
  dict for {inst vt} $this_round { if {[dict get $faster $vt] eq "SL"} { incr sl } }
  incr swapped_slew [dict size $this_round]
  set left [slew_pins 320]
  puts "eco: slew round $round, [dict size $this_round] cells one flavour faster, [dict size $left] pins over the limit at the slow corner, [timing_text $timing]"
  if {![dict size $this_round] || ![dict size $left]} break
}
set left [slew_pins 320]
puts "eco: $swapped_slew cells one flavour faster for slew, [dict size $left] pins over the limit at the slow corner, [timing_text $timing]"

# Timing of a written database at each corner of both modes, in sessions of their own
# Sign-off loads one corner at a time. A session with both corners loaded counts the port
# budgets from other registers than sign-off's, and it cannot time scan shift, whose budgets
# count from the mean of all three trees, so the six modes and corners run side by side, each
# in a session of its own. Returns the worst setup and hold over the six, whether any hold lies
# under its margin, and the cells on the hold paths under their margin.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2.0}]
set shift_margin [expr {[info exists ::env(ECO_SHIFT_MARGIN)] ? $::env(ECO_SHIFT_MARGIN) : 3.0}]
proc corner_sessions {odb label} {
  global flow_dir hold_target shift_margin
  set sessions {}
  foreach mode {func shift} margin [list $hold_target $shift_margin] {
    foreach corner {slow typical fast} {
      set command [list env ECO_SESSION=$odb ECO_SESSION_MODE=$mode ECO_SESSION_CORNER=$corner \
        ECO_SESSION_MARGIN=$margin FLOW_DIR=$flow_dir openroad -exit -no_init -threads 1 flow/eco.tcl]
      lappend sessions $mode $corner $margin [open "|$command 2>@1" r]
    }
  }
  # Read every session, and stop at one that cannot be read
  set short 0
  set names {}
  set setup 1e9
  set hold 1e9
  foreach {mode corner margin channel} $sessions {
    set report [read $channel]
    if {[catch {close $channel} message]} { error "eco: the $mode timing of $odb at $corner failed: $message\n$report" }
    if {![regexp {eco-session: (\S+) (\S+)} $report -> corner_setup corner_hold]} {
      error "eco: the $mode timing of $odb at $corner could not be read:\n$report"
    }
    puts [format "eco: %s, %s at %s, setup %.1f ps, hold %.1f ps" $label $mode $corner $corner_setup $corner_hold]
    set setup [expr {min($setup, $corner_setup)}]
    set hold [expr {min($hold, $corner_hold)}]
    if {$corner_hold < $margin} { set short 1 }
    set ends [lmap {whole end} [regexp -all -inline -line {^eco-session-end: (.*)$} $report] { set end }]
    foreach end [lrange $ends 0 4] { puts "eco: $label, $mode hold at $corner, $end ps" }
    lappend names {*}[lmap {whole name} [regexp -all -inline -line {^eco-session-cell: (.*)$} $report] { set name }]
  }
  return [list $setup $hold $short [lsort -unique $names]]
}

# The routed database as sign-off reads it, for the acceptance below
lassign [corner_sessions 5_route.odb "routed database"] routed_setup routed_hold
puts [format "eco: routed database at every corner of both modes, worst setup %.1f ps, worst hold %.1f ps" \
  $routed_setup $routed_hold]

# Hold rounds at each corner of both modes
set swapped_corner 0
for {set round 1} {$round <= 5} {incr round} {
  write_db $flow_dir/5_eco_check.odb
  lassign [corner_sessions 5_eco_check.odb "round $round"] - - short names
  puts "eco: round $round, [llength $names] cells on hold paths under their margin"
  if {!$short || $round == 5} break

  # Slow the cells where functional setup allows
  set this_round {}
  foreach name $names {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} { error "eco: hold-path cell $name not found" }
    set vt [flavour_of $inst]
    if {![dict exists $slower $vt]} continue
    set pins [lmap pin [get_pins -of_objects $inst] { if {[get_property $pin is_clock] || [get_property $pin direction] ni {input output}} continue; set pin }]
    # Pins with no functional setup path (the scan enable, a false path) do not count
    set tight 0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 40} { set tight 1 }
    }
    if {$tight} continue
    if {[swap_flavour $inst [dict get $slower $vt]]} { dict set this_round $inst $vt }
  }
  set timing [timing_now]
  dict for {inst vt} $this_round { if {$vt eq "SL"} { incr sl -1 } }
  incr swapped_corner [dict size $this_round]
  puts "eco: hold round $round at every corner, [dict size $this_round] cells slowed, [timing_text $timing]"
  if {![dict size $this_round]} break
}
file delete $flow_dir/5_eco_check.odb
puts "eco: $swapped_corner cells slowed for hold at every corner"

# Show that the wires are as routed
set wires_after [wire_record $block]
if {$wires_after ne $wires_before} { error "eco: the routed wires changed" }
puts "eco: [dict size $wires_after] nets keep their routed wires unchanged"
lassign [count_sl $block] cells sl
puts [format "eco: %d of %d standard cells are SL (%.1f%%)" $sl $cells [expr {100.0 * $sl / $cells}]]

# Time the written database as sign-off does, and keep it only where it is no worse
write_db $flow_dir/5_eco_candidate.odb
lassign [corner_sessions 5_eco_candidate.odb "candidate"] new_setup new_hold
puts [format "eco: 5_eco_candidate.odb at every corner of both modes, worst setup %.1f ps, worst hold %.1f ps" \
  $new_setup $new_hold]
# Hold counts as kept while it stays met or within 0.05 ps
# A swap off the hold paths still moves hold by a fraction of a ps, and a strict comparison
# would throw away the setup that the swaps gained.
set hold_kept [expr {$new_hold >= 0.0 || $new_hold >= $routed_hold - 0.05}]
if {$new_setup >= $routed_setup && $hold_kept} {
  file rename -force $flow_dir/5_eco_candidate.odb $flow_dir/5_eco.odb
  puts "eco: 5_eco.odb holds the swaps"
} else {
  # Touch the copy, because file copy keeps the routed database's time and make would
  # then run this stage again
  file copy -force $flow_dir/5_route.odb $flow_dir/5_eco.odb
  file mtime $flow_dir/5_eco.odb [clock seconds]
  puts "eco: the swaps do not improve timing; 5_eco.odb is the routed database unchanged"
}
