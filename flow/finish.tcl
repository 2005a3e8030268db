# Finishing and hand-off views

set view [expr {[info exists ::env(FINISH_VIEW)] ? $::env(FINISH_VIEW) : ""}]

if {$view eq ""} {
  set design_input 5_eco.odb
  source flow/common.tcl
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  source constraints/rxl_top.func.sdc

  # Fill every row
  # Only plain fillers go in after routing, because decap cells can break spacing to the wires.
  # Each threshold voltage has its own implant layer, so every flavour of filler is offered and
  # a gap takes that of its neighbours (LVT fillers alone fail with DPL-0050).
  filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
  check_placement

  # Connect the supplies of every cell
  # Cells that a repair stage held with dont_touch are released first, because global_connect
  # skips them and leaves their supply pins open (ODB-0383).
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }
  global_connect
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
  }
  if {$unconnected} { error "$unconnected supply pins are not connected" }

  # Write the database, layout exchange and netlist before extraction, which drops the router's patches
  write_db $flow_dir/6_final.odb
  write_def $flow_dir/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $flow_dir/6_final.v

  # Extract and write the parasitics; the kit has one set of rules for both corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/6_final.spef
  read_spef -corner slow $flow_dir/6_final.spef
  read_spef -corner fast $flow_dir/6_final.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # Write the constraints as timed here and the abstract
  write_sdc -no_timestamp $flow_dir/6_final.sdc
  write_abstract_lef -bloat_occupied_layers $flow_dir/rxl_top.lef

  # Stream out through KLayout with the platform's layer map
  # The technology file's LEF paths count from the DEF's folder. The fake SRAMs have no
  # layout, so their empty cells are allowed in the merge.
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} { lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach master $macro_masters { lappend lefs $platform_dir/lef/$master.lef }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $flow_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $flow_dir
  set cell_gds [lmap vt {L R SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=rxl_top -rd in_def=$flow_dir/6_final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  puts "finish: wrote $flow_dir/6_final.gds"
} else {
  # Timing view at one corner, in a session that holds that corner alone, because with both
  # loaded the fast view takes the slow clock-to-output
  set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set process [dict get {slow SS fast FF} $view]
  read_db $flow_dir/6_final.odb
  suppress_message STA 1140
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
    }
  }
  foreach master {fakeram_256x128 fakeregfile_64x64} { read_liberty $platform_dir/lib/NLDM/$master.lib }

  # Read the constraints without set_driving_cell, which the model would count into every arc
  set source [open constraints/rxl_top.func.sdc]
  set text [read $source]
  close $source
  set copy [open $flow_dir/6_views.sdc w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} { puts $copy $line }
  }
  close $copy
  set ::clock_tree_built 1
  source $flow_dir/6_views.sdc
  read_spef $flow_dir/6_final.spef
  set_propagated_clock [all_clocks]

  # The model takes the source latency in, so the clocks start at the ports
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name rxl_top_$view -cell_name rxl_top $flow_dir/rxl_top_$view.model.lib

  # Put the block's derates into the setup and hold arcs of the inputs
  # write_timing_model leaves the session's derates out. The top derates the model's delay arcs
  # (the outputs) by its own derates but not its check arcs, so each input's setup and hold
  # values are moved by the slack that the derates take from it, edge by edge. The input delays
  # count from the clock port here, because the derated latency of a reference pin would
  # otherwise enter the difference.
  set source [open $flow_dir/rxl_top_$view.model.lib]
  set lines [split [read $source] "\n"]
  close $source
  set related {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {related_pin : "([^"]+)"} $line -> clock_port]} { dict set related $pin $clock_port 1 }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![dict exists $related $name]} continue
    set clock_ports [dict keys [dict get $related $name]]
    if {[llength $clock_ports] != 1} { error "finish: $name has check arcs against [join $clock_ports {, }]" }
    set clock ""
    foreach candidate [all_clocks] {
      if {[get_full_name [get_property $candidate sources]] eq [lindex $clock_ports 0]} { set clock $candidate }
    }
    if {$clock eq ""} { error "finish: no clock at [lindex $clock_ports 0], the related pin of $name" }
    unset_input_delay $port
    set_input_delay -clock $clock 0 $port
    lappend inputs $port
  }
  proc input_slacks {inputs} {
    set slacks {}
    foreach port $inputs {
      foreach key {max_rise max_fall min_rise min_fall} {
        dict set slacks [get_full_name $port] $key [get_property $port slack_$key]
      }
    }
    return $slacks
  }
  set derated [input_slacks $inputs]
  unset_timing_derate
  set plain [input_slacks $inputs]

  # Move each scalar constraint of a setup or hold arc; any other form stops the view
  set out [open $flow_dir/rxl_top_$view.lib w]
  set pin ""
  set type ""
  set edge ""
  set moved 0
  set largest 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set type "" }
    if {[regexp {timing_type : (\S+);} $line -> type]} {}
    if {[regexp {(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
      if {$template ne "scalar" && [dict exists $derated $pin] && $type in {setup_rising hold_rising}} {
        error "finish: $pin has a $template constraint table, which the derate step cannot move"
      }
    }
    if {[dict exists $derated $pin] && $type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
      set key [expr {$type eq "setup_rising" ? "max" : "min"}]_$edge
      set before [dict get $derated $pin $key]
      set after [dict get $plain $pin $key]
      if {![string is double -strict $before] || ![string is double -strict $after] || abs($before) > 1e6 || abs($after) > 1e6} {
        error "finish: no $key slack at $pin to derate its $type arc"
      }
      set shift [expr {$after - $before}]
      set largest [expr {max($largest, abs($shift))}]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr moved
    }
    puts $out $line
  }
  close $out
  file delete $flow_dir/rxl_top_$view.model.lib
  puts [format "finish: %d setup and hold values of %d inputs moved by the derates, at most %.1f ps" $moved [llength $inputs] $largest]
  puts "finish: wrote $flow_dir/rxl_top_$view.lib"
}
