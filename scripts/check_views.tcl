# Hand-off view checks

set step $::env(CHECK_STEP)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views_check"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $views_dir

# Find a view, the flow's unless a variable names another
proc view_file {variable default} {
  set file [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $file]} { error "check_views: $file not found" }
  return $file
}

# Silence the kit's table warnings
# sta and openroad name the command differently.
proc quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1140
    suppress_message STA 1212
  } else {
    suppress_msg 1140 1212
  }
}

proc read_kit_liberty {process} {
  global lib_dir
  quiet_liberty
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  foreach master {fakeram_256x128 fakeregfile_64x64} { read_liberty $lib_dir/$master.lib }
}

# Read a port's slack in ps, empty where untimed
proc port_slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} { return {} }
  return $value
}

proc corner_process {} {
  set corner $::env(CHECK_CORNER)
  if {![dict exists {slow SS fast FF} $corner]} { error "check_views: unknown corner $corner" }
  return [dict get {slow SS fast FF} $corner]
}

switch $step {
  layout {
    set odb [view_file CHECK_ODB $flow_dir/6_final.odb]
    set lef [view_file CHECK_LEF $flow_dir/rxl_top.lef]
    set gds [view_file CHECK_GDS $flow_dir/6_final.gds]
    puts "check_views: layout of $odb against $lef and $gds"
    read_db $odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Write the outline and every pin shape of the database, in nm
    set scale [expr {1000.0 / $dbu}]
    set pins_file $views_dir/database_pins.tsv
    set out [open $pins_file w]
    set die [$block getDieArea]
    puts $out [join [list outline - {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {round($value * $scale)} }]] \t]
    set shapes 0
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value * $scale)} }]
          puts $out [join [list [$bterm getName] [[$box getTechLayer] getName] {*}$corners] \t]
          incr shapes
        }
      }
    }
    close $out
    puts "check_views: $shapes pin shapes of [llength [$block getBTerms]] ports written to $pins_file"

    # Compare with the abstract and the layout read back by KLayout
    if {![info exists ::env(PYTHON_EXE)]} { error "check_views: PYTHON_EXE, the Python with the klayout module, is not set" }
    set layer_map $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
    exec $::env(PYTHON_EXE) scripts/check_views.py $pins_file $lef $gds $layer_map >@ stdout 2>@ stderr
    puts "check_views: layout passed"
  }

  flat {
    set process [corner_process]
    set odb [view_file CHECK_ODB $flow_dir/6_final.odb]
    set spef [view_file CHECK_SPEF $flow_dir/6_final.spef]
    puts "check_views: flat timing of $odb at $process"
    read_kit_liberty $process
    read_db $odb

    # Read the constraints as sign-off does, one corner in the session
    # The parasitics are read again after the constraints, because the timer keeps the
    # reduced wire models that the mean arrival was measured with.
    read_spef $spef
    set ::clock_tree_built 1
    source constraints/rxl_top.func.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    read_spef $spef
    report_worst_slack -max
    report_worst_slack -min

    # Write the slack of every data port
    set slack_file $views_dir/flat_$::env(CHECK_CORNER).tsv
    set out [open $slack_file w]
    set count 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
      puts $out [join [list [get_full_name $port] [port_slack $port max] [port_slack $port min]] \t]
      incr count
    }
    close $out
    puts "check_views: slack of $count ports written to $slack_file"

    # Write the port budgets for the timing model
    # Each port delay counts from a register's clock pin inside the block, which the model
    # hides. Its late arrival goes into a -max delay and its early arrival into a -min one,
    # as the timer counts them, with the sign that puts the budget at the same time.
    set resolved $views_dir/flat_$::env(CHECK_CORNER).sdc
    write_sdc -no_timestamp $resolved
    set arrivals {}
    set source [open $resolved]
    set model_file $views_dir/model_$::env(CHECK_CORNER).sdc
    set out [open $model_file w]
    puts $out "set_units -time ps -capacitance fF"
    set translated 0
    set statement ""
    while {[gets $source line] >= 0} {
      append statement $line
      if {[string index $line end] eq "\\"} {
        set statement [string range $statement 0 end-1]
        continue
      }
      set line $statement
      set statement ""
      # Keep the block's own derates, because the model carries none, and drop those that
      # name the SRAMs hidden inside it.
      if {[regexp {^current_design|^set_timing_derate.*get_lib_cells} $line]} continue
      if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins (\{[^\}]+\}|\S+)\] (.*)$} $line -> command direction value options reference ports]} {
        if {[regexp {reference_pin} $line]} { error "check_views: unparsed line in $resolved: $line" }
        puts $out $line
        continue
      }
      set reference [string trim $reference "{}"]
      set side [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
      if {![dict exists $arrivals $reference $side]} {
        set pin [get_pins -quiet $reference]
        if {[llength $pin] != 1} { error "check_views: reference pin $reference matches [llength $pin] pins" }
        set vertex [lindex [$pin vertices] 0]
        set times {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {\(clock prop} [$path tag]]} { lappend times [expr {[$path arrival] * 1e12}] }
        }
        $paths finish
        if {![llength $times]} { error "check_views: no clock arrival at $reference" }
        dict set arrivals $reference $side [tcl::mathfunc::$side {*}$times]
        puts [format "check_views: %s arrival at %s %.2f ps" $side $reference [dict get $arrivals $reference $side]]
      }
      set shift [dict get $arrivals $reference $side]
      set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
      puts $out [format "%s %.4f %s %s" $command $value $options $ports]
      incr translated
    }
    close $source
    close $out
    if {!$translated} { error "check_views: no port delay with a reference pin in $resolved" }
    puts "check_views: $translated port delays written to $model_file"
  }

  model {
    set process [corner_process]
    set corner $::env(CHECK_CORNER)
    set model [view_file CHECK_LIB $flow_dir/rxl_top_$corner.lib]
    set netlist [view_file CHECK_NETLIST $flow_dir/6_final.v]
    set flat_file [view_file CHECK_FLAT $views_dir/flat_$corner.tsv]
    set model_sdc [view_file CHECK_MODEL_SDC $views_dir/model_$corner.sdc]
    puts "check_views: timing model $model at $process against flat timing in $flat_file"

    # Accept 10 ps between the model and flat timing at a port
    set tolerance 10.0

    # Ports left out of the verdict
    # A reset port is bounded by a maximum delay that ignores the clock latency, which a
    # model arc cannot hold, and the test controls are held by case analysis.
    set unjudged {resets test_controls}

    # Instantiate the block in a top with the same ports
    set wrapper $views_dir/model_top.v
    set source [open $netlist]
    set declarations {}
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
      } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
        break
      }
    }
    close $source
    if {![llength $declarations]} { error "check_views: no port declaration in $netlist" }
    set out [open $wrapper w]
    puts $out "module rxl_chip ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
    foreach port $declarations { puts $out "  [lindex $port 0] [lindex $port 1] [lindex $port 2];" }
    puts $out "  rxl_top block ([join [lmap port $declarations { string cat . [lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
    puts $out "endmodule"
    close $out
    puts "check_views: [llength $declarations] port declarations in $wrapper"

    # Read the model, the driving cell's library and the port budgets
    quiet_liberty
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib*]
    read_liberty $model
    read_verilog $wrapper
    link_design rxl_chip
    source $model_sdc
    report_worst_slack -max
    report_worst_slack -min

    # Compare the slack at every port
    set groups {
      phy_inputs {phy_*}
      channel_ready {ch_*_ready}
      channel_outputs {ch_*_valid ch_*_data* ch_*_side*}
      transmit_outputs {tx_*}
      register_inputs {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}
      register_outputs {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
      pass_through_inputs {noc_in_*}
      pass_through_outputs {noc_out_*}
      scan_inputs {scan_in*}
      scan_outputs {scan_out*}
      resets {core_rst_n cfg_rst_n}
      test_controls {scan_en test_mode}
    }
    set source [open $flat_file]
    set port_file $views_dir/model_${corner}_ports.tsv
    set port_table [open $port_file w]
    set compared 0
    set misses 0
    set table {}
    while {[gets $source line] >= 0} {
      lassign [split $line \t] name flat_max flat_min
      set port [get_ports -quiet $name]
      if {$port eq ""} { error "check_views: port $name of the flat timing is not in the model" }
      set group ""
      foreach {label patterns} $groups {
        foreach pattern $patterns { if {[string match $pattern $name]} { set group $label; break } }
        if {$group ne ""} break
      }
      if {$group eq ""} { error "check_views: port $name belongs to no interface" }
      set judged [expr {$group ni $unjudged}]
      foreach side {max min} flat [list $flat_max $flat_min] {
        set modelled [port_slack $port $side]
        if {$flat eq "" && $modelled eq ""} continue
        if {$flat eq "" || $modelled eq ""} {
          puts "FAIL $name $side: flat [expr {$flat eq "" ? "untimed" : $flat}], model [expr {$modelled eq "" ? "untimed" : $modelled}]"
          incr misses $judged
          continue
        }
        set difference [expr {$modelled - $flat}]
        incr compared
        set verdict [expr {!$judged ? "unjudged" : abs($difference) > $tolerance ? "FAIL" : "PASS"}]
        puts $port_table [format "%s\t%s\t%s\t%.1f\t%.1f\t%+.1f\t%s" $name $group $side $flat $modelled $difference $verdict]
        if {$verdict eq "FAIL"} {
          incr misses
          if {$misses <= 40} { puts [format "FAIL %s %s: model %.1f ps, flat %.1f ps, difference %+.1f ps" $name $side $modelled $flat $difference] }
        }
        set key [list $group $side]
        if {![dict exists $table $key]} { dict set table $key [list $flat $modelled $difference $difference 0 0] }
        lassign [dict get $table $key] worst_flat worst_model low high ports over
        set worst_flat [expr {min($worst_flat, $flat)}]
        set worst_model [expr {min($worst_model, $modelled)}]
        set low [expr {min($low, $difference)}]
        set high [expr {max($high, $difference)}]
        incr ports
        if {$judged && abs($difference) > $tolerance} { incr over }
        dict set table $key [list $worst_flat $worst_model $low $high $ports $over]
      }
    }
    close $source
    close $port_table
    if {!$compared} { error "check_views: no port slack compared" }

    # Write the table by interface
    set table_file $views_dir/model_$corner.txt
    set out [open $table_file w]
    set header [format "%-22s %-6s %6s %10s %10s %19s %6s" Interface Check Ports "Flat (ps)" "Model (ps)" "Difference (ps)" Over]
    puts $out $header
    puts $header
    foreach {label patterns} $groups {
      foreach side {max min} check {setup hold} {
        if {![dict exists $table [list $label $side]]} continue
        lassign [dict get $table [list $label $side]] worst_flat worst_model low high ports over
        set row [format "%-22s %-6s %6d %10.1f %10.1f %+8.1f to %+6.1f %6s" $label $check $ports $worst_flat $worst_model $low $high \
                     [expr {$label in $unjudged ? "-" : $over}]]
        puts $out $row
        puts $row
      }
    }
    close $out
    puts "check_views: $compared port slacks compared at $process, table in $table_file, every port in $port_file"
    if {$misses} {
      puts "check_views: $misses port slacks of the model differ from flat timing by more than $tolerance ps"
      exit 1
    }
    puts "check_views: model passed at $process"
  }

  constraints {
    set process [corner_process]
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set netlist [view_file CHECK_NETLIST $flow_dir/6_final.v]
    set spef [view_file CHECK_SPEF $flow_dir/6_final.spef]
    set sdc [view_file CHECK_SDC $flow_dir/rxl_top_$mode.sdc]
    puts "check_views: $sdc on $netlist at $process"
    read_kit_liberty $process
    read_verilog $netlist
    link_design -no_black_boxes rxl_top

    # Read the constraints alone, as the chip will, with no helper of the flow
    source $sdc
    read_spef $spef
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
      error "check_views: $sdc times no path"
    }
    puts [format "check_views: %s worst setup %.2f ps, hold %.2f ps at %s" $mode $setup $hold $process]
    if {$mode ne "func"} {
      puts "check_views: $mode constraints read at $process"
      exit 0
    }

    # Compare the slack at every port with flat timing
    # One reference register serves both corners here, against one a corner in flat
    # timing, so the budgets may differ by the spread between the two registers.
    set tolerance 2.0
    set flat_file [view_file CHECK_FLAT $views_dir/flat_$corner.tsv]
    set source [open $flat_file]
    set compared 0
    set misses 0
    while {[gets $source line] >= 0} {
      lassign [split $line \t] name flat_max flat_min
      foreach side {max min} flat [list $flat_max $flat_min] {
        set read [port_slack [get_ports $name] $side]
        if {$flat eq "" && $read eq ""} continue
        incr compared
        if {$flat eq "" || $read eq "" || abs($read - $flat) > $tolerance} {
          incr misses
          if {$misses <= 20} { puts "FAIL $name $side: hand-off constraints [expr {$read eq "" ? "untimed" : $read}], flat [expr {$flat eq "" ? "untimed" : $flat}]" }
        }
      }
    }
    close $source
    if {!$compared} { error "check_views: no port slack compared" }
    puts "check_views: $compared port slacks compared with $flat_file"
    if {$misses} {
      puts "check_views: $misses port slacks differ from flat timing by more than $tolerance ps"
      exit 1
    }
    puts "check_views: constraints passed at $process"
  }

  netlist {
    set process [corner_process]
    set netlist [view_file CHECK_NETLIST $flow_dir/6_final.v]
    puts "check_views: link $netlist against the kit's $process Liberty and the macros"
    read_kit_liberty $process

    # Stop at a missing cell instead of making it a black box
    read_verilog $netlist
    link_design -no_black_boxes rxl_top

    # Count the leaf cells and find each one's view
    if {[catch {get_cells *} instances] || ![llength $instances]} {
      error "check_views: $netlist does not link against the kit's $process Liberty and the macros"
    }
    set counts {}
    set first {}
    foreach instance $instances {
      set cell [get_property $instance ref_name]
      dict incr counts $cell
      if {![dict exists $first $cell]} { dict set first $cell [get_full_name $instance] }
    }
    set missing 0
    dict for {cell count} $counts {
      if {![llength [get_lib_cells -quiet */$cell]]} {
        puts "FAIL $cell ($count instances, the first [dict get $first $cell]) has no Liberty view"
        incr missing
      }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts "check_views: $total instances of [dict size $counts] cells"
    foreach {macro expected} {fakeram_256x128 8 fakeregfile_64x64 4} {
      set found [expr {[dict exists $counts $macro] ? [dict get $counts $macro] : 0}]
      puts "check_views: $found instances of $macro"
      if {$found != $expected} {
        puts "FAIL $macro: $found instances, $expected expected"
        incr missing
      }
    }
    if {$missing} {
      puts "check_views: $missing faults in the netlist"
      exit 1
    }
    puts "check_views: netlist passed at $process"
  }

  default {
    error "check_views: unknown step $step"
  }
}
