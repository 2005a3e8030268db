# Wire model correlation

fconfigure stdout -buffering line
set stage $::env(CORRELATION_STAGE)
set work_dir [expr {[info exists ::env(CORRELATION_DIR)] ? $::env(CORRELATION_DIR) : "build/correlation"}]
file mkdir $work_dir

# Net groups sampled by name, with the number of longest routed nets kept from each
set net_groups {
  read_data {^data_buffer\.gen_bank\[\d+\]\.bank_memory\.read_data\[\d+\]$} 40
  bank_data {^data_buffer\.gen_bank\[\d+\]\.bank_data\[\d+\]$} 40
  write_data {^data_buffer\.write_data\[\d+\]$} 40
  crossbar {^gen_channel\[\d+\]\.egress_channel\.load_data\[\d+\]$} 40
  band {^noc_pipe\.stage_one_data\[\d+\]$} 40
}

proc plain {name} { return [string map {\\ ""} $name] }

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  if {![llength $values]} { return 0.0 }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc sum {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] : 0.0}]
}

proc read_lines {file} {
  if {![file exists $file]} { error "$file not found; run the stage that writes it first" }
  set handle [open $file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

# Rows of a tab-separated file as dicts keyed by its header
proc read_table {file} {
  set lines [read_lines $file]
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line "\t"] { dict set row $key $value }
    lappend rows $row
  }
  return $rows
}

proc write_table {file header rows} {
  set handle [open $file w]
  puts $handle [join $header "\t"]
  foreach row $rows { puts $handle [join $row "\t"] }
  close $handle
  puts "wire_correlation: wrote [llength $rows] rows to $file"
}

# Total wire resistance (ohm) and capacitance (fF) of every net in a SPEF
# The capacitance is the net's own total, ground and coupling, without pin loads.
proc spef_totals {file} {
  if {![file exists $file]} { error "SPEF $file not found" }
  set names {}
  set totals {}
  set handle [open $file]
  fconfigure $handle -buffersize 1048576
  set section ""
  set current ""
  set ohms 0.0
  set cap_scale 1000.0
  set res_scale 1.0
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\*C_UNIT *" { set cap_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]; continue }
      "\*R_UNIT *" { set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]; continue }
      "\*NAME_MAP" { set section map; continue }
      "\*D_NET *" {
        lassign $line - id farads
        set current [expr {[dict exists $names $id] ? [dict get $names $id] : [plain $id]}]
        set total_cap [expr {$farads * $cap_scale}]
        set ohms 0.0
        set section net
        continue
      }
      "\*RES" { set section res; continue }
      "\*CAP" - "\*CONN" { set section net; continue }
      "\*END" {
        if {$current ne ""} { dict set totals $current [list $ohms $total_cap] }
        set current ""
        continue
      }
    }
    if {$section eq "map"} {
      if {[string index $line 0] eq "*"} {
        lassign $line id name
        dict set names $id [plain $name]
      } elseif {[string trim $line] ne ""} {
        set section ""
      }
    } elseif {$section eq "res" && $current ne ""} {
      set ohms [expr {$ohms + [lindex $line 3] * $res_scale}]
    }
  }
  close $handle
  if {![dict size $totals]} { error "SPEF $file holds no net" }
  return $totals
}

# Per-layer length (um) and via count of nets from the router's wire length report
proc routed_lengths {file} {
  set lengths {}
  set lines [read_lines $file]
  set header [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    set fields [regsub {^\S+: } $line ""]
    set name [plain [lindex $fields 0]]
    set row {}
    foreach key {total_wl #vias M2_wl M3_wl M4_wl M5_wl M6_wl M7_wl} {
      set column [lsearch -exact $header $key]
      if {$column < 0} { error "$file has no column $key" }
      dict set row $key [lindex $fields [expr {$column - 1}]]
    }
    dict set lengths $name $row
  }
  return $lengths
}

# Half perimeter of the pins of a net, in um
proc net_hpwl {net units} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {($width + $height) / double($units)}]
}

# Solve the normal equations of a least-squares fit by Gaussian elimination
proc least_squares {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $size} {incr j} { set matrix($i,$j) 0.0 }
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      set vector($i) [expr {$vector($i) + [lindex $row $i] * $value}]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    if {abs($matrix($pivot,$pivot)) < 1e-12} { error "least-squares fit is singular at column $pivot" }
    for {set i [expr {$pivot + 1}]} {$i < $size} {incr i} {
      set factor [expr {$matrix($i,$pivot) / $matrix($pivot,$pivot)}]
      for {set j $pivot} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($pivot,$j)}]
      }
      set vector($i) [expr {$vector($i) - $factor * $vector($pivot)}]
    }
  }
  set result {}
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set total $vector($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set total [expr {$total - $matrix($i,$j) * [lindex $result [expr {$j - $i - 1}]]}]
    }
    set result [linsert $result 0 [expr {$total / $matrix($i,$i)}]]
  }
  return $result
}

if {$stage ne "compare"} {
  set design_input [dict get {place 4_cts.odb groute 5_groute.odb route 5_route.odb extract 6_final.odb routed 6_final.odb} $stage]
  set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
  if {![file exists $flow_dir/$design_input]} { error "$flow_dir/$design_input not found" }
  source flow/common.tcl
  source scripts/clock_sinks.tcl
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "wire_correlation: $stage reads $flow_dir/$design_input"

  # Read the constraints as routing does
  set ::clock_tree_built 1
  source constraints/rxl_top.func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Calibrated wire models, applied when CORRELATION_MODEL is calibrated
# Each pair is the extracted total of routed nets over the placement estimate's length.
set calibrated_model {
  signal {-resistance 0.0400 -capacitance 0.232}
  clock {-resistance 0.0503 -capacitance 0.195}
}

proc net_kind {name} {
  global net_groups
  foreach {group pattern count} $net_groups {
    if {[regexp $pattern $name]} { return $group }
  }
  return other
}

proc find_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  return $pin
}

# One row per endpoint with slack, clocks and the split of the data path
proc path_row {check name path} {
  if {$path eq ""} { return [list $check $name missing - - - - - - - - -] }
  set slack [get_property $path slack]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set skew [expr {[$path clk_skew] * 1e12}]
  set points [get_property $path points]
  set wire 0.0
  set hold_delay 0.0
  set hold_cells 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set is_load [expr {[$pin is_top_level_port] ? [get_property $pin direction] eq "output" : [get_property $pin direction] eq "input"}]
      if {$is_load} {
        set wire [expr {$wire + $arrival - $previous}]
      } elseif {[string match HB* [get_property [$pin instance] ref_name]]} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
        incr hold_cells
      }
    }
    set previous $arrival
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set start [get_full_name [get_property $path startpoint]]
  return [list $check $name $start [format %.2f $slack] [format %.2f [expr {$capture - $skew}]] \
    [format %.2f $capture] [format %.2f $skew] [format %.2f $data] [format %.2f $wire] $hold_cells [format %.2f $hold_delay]]
}

if {$stage ne "compare"} {
  set model [expr {[info exists ::env(CORRELATION_MODEL)] ? $::env(CORRELATION_MODEL) : "flow"}]
  set label [expr {$model eq "flow" ? $stage : "${stage}_$model"}]

  # Set the calibrated wire models
  if {$model eq "calibrated"} {
    if {$stage ni {place routed}} { error "the calibrated model applies to placement estimates only" }
    set_wire_rc -signal {*}[dict get $calibrated_model signal]
    set_wire_rc -clock {*}[dict get $calibrated_model clock]
    puts "wire_correlation: calibrated models $calibrated_model"
  } elseif {$model ne "flow"} {
    error "unknown model $model"
  }

  # Annotate the parasitics of the stage
  # The estimates are written as one SPEF for each corner, with the corner added to the
  # name, and their totals are read back from the slow one. The route stage reads the ECO
  # stage's own extraction of 5_route.odb, made before its swaps.
  switch $stage {
    place - routed {
      estimate_parasitics -placement -spef_file $work_dir/$label.spef
      set spef $work_dir/${label}_slow.spef
    }
    groute {
      if {![grt::have_routes]} { error "$design_input holds no global routes" }
      estimate_parasitics -global_routing -spef_file $work_dir/$label.spef
      set spef $work_dir/${label}_slow.spef
    }
    route - extract {
      set spef $flow_dir/[dict get {route 5_eco_start.spef extract 6_final.spef} $stage]
      if {![file exists $spef]} { error "$spef not found" }
      read_spef -corner slow $spef
      read_spef -corner fast $spef
      report_parasitic_annotation
    }
  }
  puts "wire_correlation: $label parasitics from $spef"
  report_worst_slack -max
  report_worst_slack -min

  # Pick the sample on the extracted database
  # Every other stage reads the lists that extraction writes, so that the same nets and
  # endpoints are compared.
  set sample_file $work_dir/sample_nets.tsv
  set fit_file $work_dir/fit_nets.tsv
  set endpoint_file $work_dir/endpoints.tsv
  if {$stage eq "extract"} {
    set grouped {}
    set fit {}
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} continue
      set name [plain [$net getName]]
      set kind [net_kind $name]
      if {$kind ne "other"} { dict lappend grouped $kind $name }
      if {[incr count] % 10 == 0} { lappend fit $name }
    }
    report_wire_length -net [concat {*}[dict values $grouped]] -detailed_route -verbose -file $work_dir/group_lengths.csv
    set lengths [routed_lengths $work_dir/group_lengths.csv]
    set rows {}
    foreach {kind pattern keep} $net_groups {
      if {![dict exists $grouped $kind]} { error "no net matches $pattern" }
      set ranked [lsort -real -decreasing -index 1 [lmap name [dict get $grouped $kind] {
        list $name [dict get $lengths $name total_wl]
      }]]
      foreach item [lrange $ranked 0 [expr {$keep - 1}]] { lappend rows [list [lindex $item 0] $kind] }
    }
    write_table $sample_file {net group} $rows
    write_table $fit_file {net} [lmap name $fit { list $name }]

    # Rank the worst setup endpoints at SS and hold endpoints at FF
    # An endpoint can appear in more than one path group, so each keeps its worst slack.
    set rows {}
    foreach {check side corner} {setup max slow hold min fast} {
      set worst {}
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
      }
      set ranked [lsort -real -stride 2 -index 1 $worst]
      if {[llength $ranked] < 200} { error "only [expr {[llength $ranked] / 2}] $check endpoints found" }
      set failing [llength [lmap {name slack} $ranked { if {$slack >= 0} continue; set name }]]
      puts "wire_correlation: $check at $corner, $failing endpoints fail, worst 100 kept"
      foreach {name slack} [lrange $ranked 0 199] { lappend rows [list $check $name] }
    }
    write_table $endpoint_file {check endpoint} $rows
  }

  # Collect the clock tree nets and their clocks
  set clock_nets {}
  foreach pin [clock_sinks::tree_pins] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    dict set clock_nets [plain [get_full_name $net]] [get_name [lindex $clocks 0]]
  }
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} { dict set clock_nets [plain [[$port getNet] getName]] [get_name $clock] }
  }
  puts "wire_correlation: [dict size $clock_nets] clock nets"

  # Routed lengths by layer
  set sample [read_table $sample_file]
  set names [concat [lmap row $sample { dict get $row net }] [dict keys $clock_nets]]
  set names [concat $names [lmap row [read_table $fit_file] { dict get $row net }]]
  set lengths {}
  if {$stage in {groute extract}} {
    set source [expr {$stage eq "groute" ? "-global_route" : "-detailed_route"}]
    report_wire_length -net $names $source -verbose -file $work_dir/${label}_lengths.csv
    set lengths [routed_lengths $work_dir/${label}_lengths.csv]
  }

  # Measure every sampled, fitted and clock net
  set totals [spef_totals $spef]
  set rows {}
  foreach name [lsort -unique $names] {
    if {![llength [get_nets -quiet $name]]} {
      lappend rows [concat $name missing [lrepeat 13 -]]
      continue
    }
    set net [sta::sta_to_db_net [get_nets $name]]
    set group [expr {[dict exists $clock_nets $name] ? "clock:[dict get $clock_nets $name]" : [net_kind $name]}]
    set resistance -
    set capacitance -
    if {[dict exists $totals $name]} { lassign [dict get $totals $name] resistance capacitance }
    set elmore -
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {[llength $drivers] == 1} {
      set worst 0.0
      foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
        foreach edge {rise fall} {
          set delay [sta::find_elmore $drivers $load $edge max]
          if {$delay ne ""} { set worst [expr {max($worst, $delay * 1e12)}] }
        }
      }
      set elmore [format %.2f $worst]
    }
    set routed [lrepeat 8 -]
    if {[dict exists $lengths $name]} {
      set routed [lmap key {total_wl #vias M2_wl M3_wl M4_wl M5_wl M6_wl M7_wl} { dict get $lengths $name $key }]
    }
    lappend rows [list $name $group [$net getITermCount] [format %.2f [net_hpwl $net $units]] \
      $resistance $capacitance $elmore {*}$routed]
  }
  write_table $work_dir/nets_$label.tsv {net group pins hpwl ohms fF elmore_ps length vias M2 M3 M4 M5 M6 M7} $rows

  # Time the worst endpoints
  # Sort by slack, because the first path returned is otherwise that of the first path group.
  set rows {}
  foreach row [read_table $endpoint_file] {
    set check [dict get $row check]
    set name [dict get $row endpoint]
    set pin [find_endpoint $name]
    set path ""
    if {[llength $pin]} {
      lassign [expr {$check eq "setup" ? {max slow} : {min fast}}] side corner
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -sort_by_slack] 0]
    }
    if {$path eq "" && $stage eq "extract"} { error "no $check path to $name" }
    lappend rows [path_row $check $name $path]
  }
  write_table $work_dir/paths_$label.tsv {check endpoint startpoint slack launch capture skew data wire hold_cells hold_delay} $rows

  # Insertion delay of each clock at both corners, from the input of the first cell
  set rows {}
  set sinks [clock_sinks::sink_pins]
  foreach scene {slow fast} {
    set found [clock_sinks::arrivals $sinks $scene]
    foreach clock {core_clk cfg_clk noc_clk} {
      if {![dict exists $found $clock]} { error "$clock has no propagated arrival at $scene" }
      set firsts {}
      foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set time [lindex [clock_sinks::arrival [clock_sinks::sta_pin $iterm] $scene] 1]
        if {$time ne ""} { lappend firsts $time }
      }
      set port [tcl::mathfunc::min {*}$firsts]
      set times [lmap time [dict values [dict get $found $clock]] { expr {$time - $port} }]
      lappend rows [list $clock $scene [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] \
        [format %.1f [mean $times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
    }
  }
  write_table $work_dir/clocks_$label.tsv {clock scene sinks earliest mean latest} $rows
  puts "wire_correlation: $label done"
}

if {$stage eq "compare"} {
  set report [open $work_dir/correlation.txt w]
  proc say {text} {
    global report
    puts $text
    puts $report $text
  }
  proc numbers {rows key} {
    return [lmap row $rows { set value [dict get $row $key]; if {![string is double -strict $value]} continue; set value }]
  }

  # Read the platform's layer models
  set platform {}
  set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      dict set platform $layer [list [expr {$ohms * 1000.0}] $farads]
    } elseif {[regexp {set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      dict set platform $kind [list [expr {$ohms * 1000.0}] $farads]
    }
  }
  close $handle
  set flow_clock [dict get $platform M5]

  # Index each stage's nets by name
  set labels {}
  foreach file [glob -nocomplain $work_dir/nets_*.tsv] {
    set label [regsub {^nets_(.*)\.tsv$} [file tail $file] {\1}]
    set rows {}
    foreach row [read_table $file] { dict set rows [dict get $row net] $row }
    dict set nets $label $rows
    lappend labels $label
  }
  foreach label {place groute extract routed} {
    if {$label ni $labels} { error "nets_$label.tsv not found; run that stage first" }
  }

  # Fit resistance and capacitance per um by layer on the extracted nets
  set layers {M2 M3 M4 M5 M6 M7}
  set fit_rows {}
  set ohms {}
  set farads {}
  dict for {name row} [dict get $nets extract] {
    if {[string match clock:* [dict get $row group]]} continue
    if {![string is double -strict [dict get $row length]] || [dict get $row length] < 10.0} continue
    if {![string is double -strict [dict get $row ohms]]} continue
    lappend fit_rows [concat [lmap layer $layers { dict get $row $layer }] [dict get $row vias]]
    lappend ohms [dict get $row ohms]
    lappend farads [dict get $row fF]
  }
  set per_ohm [least_squares $fit_rows $ohms]
  set per_farad [least_squares $fit_rows $farads]
  say "Extracted layer models, [llength $fit_rows] signal nets of 10 um or more (clean-1, 6_final.spef)"
  say [format "%-6s %12s %12s %12s %12s" layer "ohm/um" "platform" "fF/um" "platform"]
  foreach layer $layers ohm [lrange $per_ohm 0 5] farad [lrange $per_farad 0 5] {
    say [format "%-6s %12.2f %12.2f %12.4f %12.4f" $layer $ohm [lindex [dict get $platform $layer] 0] $farad [lindex [dict get $platform $layer] 1]]
  }
  say [format "%-6s %12.2f %12s %12.4f" via [lindex $per_ohm 6] "" [lindex $per_farad 6]]

  # Averages over routed length, by kind of net
  say ""
  say "Extracted averages over routed length"
  say [format "%-16s %6s %10s %10s %10s" kind nets "length" "ohm/um" "fF/um"]
  foreach {kind test} {
    "signal, fit set" {$group eq "other"}
    "signal, sample" {$group in {read_data bank_data write_data crossbar band}}
    "clock" {[string match clock:* $group]}
  } {
    set length 0.0; set resistance 0.0; set capacitance 0.0; set count 0
    dict for {name row} [dict get $nets extract] {
      set group [dict get $row group]
      if {![expr $test] || ![string is double -strict [dict get $row length]] || ![string is double -strict [dict get $row ohms]]} continue
      set length [expr {$length + [dict get $row length]}]
      set resistance [expr {$resistance + [dict get $row ohms]}]
      set capacitance [expr {$capacitance + [dict get $row fF]}]
      incr count
    }
    say [format "%-16s %6d %10.0f %10.2f %10.4f" $kind $count $length [expr {$resistance / $length}] [expr {$capacitance / $length}]]
  }
  say [format "%-16s %6s %10s %10.2f %10.4f" "set_wire_rc -signal" "" "" {*}[dict get $platform signal]]
  say [format "%-16s %6s %10s %10.2f %10.4f" "set_wire_rc -clock" "" "" {*}[dict get $platform clock]]
  say [format "%-16s %6s %10s %10.2f %10.4f" "flow clock (M5)" "" "" {*}$flow_clock]

  # Compare the groups on nets that keep their pins through every stage
  say ""
  say "Net groups at placement (4_cts), global route (5_groute) and extraction (6_final)"
  say [format "%-14s %5s %8s %8s %8s %8s %6s %6s %8s %8s %8s %7s %7s %7s %8s %8s %8s" \
    group nets hpwl steiner groute routed "r/hp" "r/st" "kohm pl" "gr" "ex" "pF pl" "gr" "ex" "elm pl" "gr" "ex"]
  set groups [lsort -unique [lmap {name row} [dict get $nets extract] { dict get $row group }]]
  foreach group $groups {
    if {$group eq "other"} continue
    set kept {}
    dict for {name row} [dict get $nets extract] {
      if {[dict get $row group] ne $group} continue
      set same 1
      foreach label {place groute} {
        if {![dict exists $nets $label $name] || [dict get $nets $label $name pins] ne [dict get $row pins]} { set same 0 }
      }
      if {$same} { lappend kept $name }
    }
    if {![llength $kept]} continue
    set model_cap [expr {[string match clock:* $group] ? [lindex $flow_clock 1] : [lindex [dict get $platform signal] 1]}]
    set figures {}
    foreach label {place groute extract} {
      set rows [lmap name $kept { dict get $nets $label $name }]
      dict set figures $label ohms [expr {[sum [numbers $rows ohms]] / 1000.0}]
      dict set figures $label fF [expr {[sum [numbers $rows fF]] / 1000.0}]
      dict set figures $label elmore [median [numbers $rows elmore_ps]]
      dict set figures $label rows $rows
    }
    set hpwl [sum [numbers [dict get $figures extract rows] hpwl]]
    set steiner [expr {[dict get $figures place fF] * 1000.0 / $model_cap}]
    set global [sum [numbers [dict get $figures groute rows] length]]
    set routed [sum [numbers [dict get $figures extract rows] length]]
    say [format "%-14s %5d %8.0f %8.0f %8.0f %8.0f %6.2f %6.2f %8.1f %8.1f %8.1f %7.2f %7.2f %7.2f %8.1f %8.1f %8.1f" \
      $group [llength $kept] $hpwl $steiner $global $routed [expr {$routed / $hpwl}] [expr {$routed / $steiner}] \
      [dict get $figures place ohms] [dict get $figures groute ohms] [dict get $figures extract ohms] \
      [dict get $figures place fF] [dict get $figures groute fF] [dict get $figures extract fF] \
      [dict get $figures place elmore] [dict get $figures groute elmore] [dict get $figures extract elmore]]
    dict set layer_share $group groute [lmap layer $layers { sum [numbers [dict get $figures groute rows] $layer] }]
    dict set layer_share $group extract [lmap layer $layers { sum [numbers [dict get $figures extract rows] $layer] }]
  }

  # Layers used, as a share of each group's length
  say ""
  say "Layer share of routed length, global route / detailed route (%)"
  say [format "%-14s %11s %11s %11s %11s %11s %11s" group {*}$layers]
  dict for {group shares} $layer_share {
    set cells {}
    set global [dict get $shares groute]
    set routed [dict get $shares extract]
    foreach first $global second $routed {
      lappend cells [format "%4.0f / %4.0f" [expr {100.0 * $first / max(1e-9, [sum $global])}] [expr {100.0 * $second / max(1e-9, [sum $routed])}]]
    }
    say [format "%-14s %11s %11s %11s %11s %11s %11s" $group {*}$cells]
  }

  # Effective models for the placement estimate on the routed netlist
  # The estimate's length is its wire capacitance over the model's, so the ratio of the
  # extracted totals to that length is the model that placement should have used.
  foreach label {routed routed_calibrated} {
    if {![dict exists $nets $label]} continue
    say ""
    say "Extraction against the placement estimate ($label), same netlist (6_final)"
    say [format "%-16s %6s %9s %9s %7s %8s %8s %9s %9s %7s" \
      group nets "est. um" "route um" detour "ohm/um" "fF/um" "elm est" "elm ext" ratio]
    set groups {}
    dict for {name row} [dict get $nets $label] {
      if {![dict exists $nets extract $name]} continue
      set extracted [dict get $nets extract $name]
      set group [dict get $row group]
      set model_cap [expr {[string match clock:* $group] ? [lindex $flow_clock 1] : [lindex [dict get $platform signal] 1]}]
      if {$label eq "routed_calibrated"} {
        set model_cap [dict get $calibrated_model [expr {[string match clock:* $group] ? "clock" : "signal"}] -capacitance]
      }
      if {![string is double -strict [dict get $row fF]] || ![string is double -strict [dict get $extracted ohms]]} continue
      set length [expr {[dict get $row fF] / $model_cap}]
      if {$length < 1.0} continue
      if {$group eq "other"} { set group [expr {$length < 50.0 ? "other, < 50 um" : "other, >= 50 um"}] }
      set kinds [list $group [expr {[string match clock:* $group] ? "all clock" : "all signal"}]]
      foreach kind $kinds {
        foreach {key value} [list length $length routed [dict get $extracted length] ohms [dict get $extracted ohms] \
          fF [dict get $extracted fF] estimate [dict get $row elmore_ps] extract [dict get $extracted elmore_ps]] {
          if {![string is double -strict $value]} { set value 0.0 }
          dict set groups $kind $key [expr {([dict exists $groups $kind $key] ? [dict get $groups $kind $key] : 0.0) + $value}]
        }
        dict set groups $kind count [expr {([dict exists $groups $kind count] ? [dict get $groups $kind count] : 0) + 1}]
      }
    }
    foreach kind [lsort [dict keys $groups]] {
      set sums [dict get $groups $kind]
      set length [dict get $sums length]
      say [format "%-16s %6d %9.0f %9.0f %7.2f %8.2f %8.4f %9.0f %9.0f %7.2f" $kind [dict get $sums count] $length \
        [dict get $sums routed] [expr {[dict get $sums routed] / $length}] [expr {[dict get $sums ohms] / $length}] \
        [expr {[dict get $sums fF] / $length}] [dict get $sums estimate] [dict get $sums extract] \
        [expr {[dict get $sums extract] / max(1e-9, [dict get $sums estimate])}]]
    }
  }

  # Insertion delay by stage
  say ""
  say "Insertion delay from the first cell, slow corner (ps): mean / latest"
  set clock_labels [lmap file [lsort [glob $work_dir/clocks_*.tsv]] { regsub {^clocks_(.*)\.tsv$} [file tail $file] {\1} }]
  say [format "%-10s[string repeat { %18s} [llength $clock_labels]]" clock {*}$clock_labels]
  foreach clock {core_clk cfg_clk noc_clk} {
    set cells {}
    foreach label $clock_labels {
      foreach row [read_table $work_dir/clocks_$label.tsv] {
        if {[dict get $row clock] eq $clock && [dict get $row scene] eq "slow"} {
          lappend cells "[dict get $row mean] / [dict get $row latest]"
        }
      }
    }
    say [format "%-10s[string repeat { %18s} [llength $cells]]" $clock {*}$cells]
  }

  # Slack on the same endpoints, and its split against extraction
  set path_labels [lmap file [lsort [glob $work_dir/paths_*.tsv]] { regsub {^paths_(.*)\.tsv$} [file tail $file] {\1} }]
  foreach label $path_labels {
    foreach row [read_table $work_dir/paths_$label.tsv] { dict set paths $label [dict get $row check] [dict get $row endpoint] $row }
  }
  foreach {check start} {setup all setup macro setup other hold all} {
    say ""
    say "Worst 100 $check endpoints of extraction, $start startpoints: each stage against extraction (ps)"
    say [format "%-20s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s" \
      stage paths worst mean "d slack" "|d| max" "d launch" "d capt" "d skew" "d data" "d wire" "d hold" "<=30"]
    foreach label $path_labels {
      set changes {}
      set slacks {}
      dict for {endpoint row} [dict get $paths $label $check] {
        set truth [dict get $paths extract $check $endpoint]
        if {[dict get $row slack] eq "missing" || [dict get $truth slack] eq "missing"} continue
        set from_macro [regexp {memory/(rd_out|rdata_out)} [dict get $truth startpoint]]
        if {($start eq "macro" && !$from_macro) || ($start eq "other" && $from_macro)} continue
        lappend slacks [dict get $row slack]
        foreach key {slack launch capture skew data wire hold_delay} {
          dict lappend changes $key [expr {[dict get $row $key] - [dict get $truth $key]}]
        }
      }
      if {![llength $slacks]} continue
      set within [llength [lmap delta [dict get $changes slack] { if {abs($delta) > 30.0} continue; set delta }]]
      say [format "%-20s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" \
        $label [llength $slacks] [tcl::mathfunc::min {*}$slacks] [mean $slacks] [mean [dict get $changes slack]] \
        [tcl::mathfunc::max {*}[lmap delta [dict get $changes slack] { expr {abs($delta)} }]] \
        {*}[lmap key {launch capture skew data wire hold_delay} { mean [dict get $changes $key] }] $within]
    }
  }
  close $report
  puts "wire_correlation: tables in $work_dir/correlation.txt"
}
