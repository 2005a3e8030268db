# Scan chain stitching

namespace eval scan_stitch {
  variable chain_count 16
  variable roots {}
  variable gates {}

  proc master_of {iterm} { return [[[$iterm getInst] getMaster] getName] }

  proc is_buffer {master} { return [regexp {^(BUF|HB|INV|CKINV)} $master] }
  proc is_inverter {master} { return [regexp {^(INV|CKINV)} $master] }
  proc is_tie {master} { return [regexp {^TIE(LO|HI)} $master] }
  proc is_flop {master} { return [regexp {^(SDF|DFF)} $master] }

  # The port or instance pin that drives a net
  proc driver {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
  }

  proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
  }

  # Trace a clock net to its port through gates, buffers and inverters, and count the inversions
  proc clock_root {net} {
    variable roots
    variable gates
    set key [$net getName]
    if {[dict exists $roots $key]} { return [dict get $roots $key] }
    lassign [driver $net] kind term
    switch $kind {
      port { set root [list [$term getName] 0] }
      pin {
        set inst [$term getInst]
        set master [master_of $term]
        if {[regexp {^ICG} $master]} {
          set root [clock_root [input_net $inst CLK]]
          dict set gates [$inst getName] [lindex $root 0]
        } elseif {[is_buffer $master]} {
          lassign [clock_root [input_net $inst A]] port inversions
          set root [list $port [expr {$inversions + [is_inverter $master]}]]
        } else {
          error "clock net $key is driven by [$inst getName] ($master), which the stitcher cannot trace"
        }
      }
      default { error "clock net $key has no driver" }
    }
    dict set roots $key $root
    return $root
  }

  proc domain_of {flop} {
    lassign [clock_root [input_net $flop CLK]] port inversions
    if {$inversions % 2} { return "$port/inverted" }
    return $port
  }

  # A flop whose data comes straight from a flop of another domain, or from a reset port, is a
  # synchronizer's first stage.
  proc first_stage {flop domain domains} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
      lassign [driver $net] kind term
      if {$kind eq "port"} { return [regexp {_rst_n$} [$term getName]] }
      if {$kind ne "pin"} { return 0 }
      set inst [$term getInst]
      set master [master_of $term]
      if {[is_flop $master]} {
        set name [$inst getName]
        return [expr {[dict exists $domains $name] && [dict get $domains $name] ne $domain}]
      }
      if {![is_buffer $master]} { return 0 }
      set net [[$inst findITerm A] getNet]
    }
    return 0
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Chains of one domain: equal bands by height, each run east along its lower half and back west along its upper half
  proc order {flops count} {
    set placed {}
    foreach flop $flops { lappend placed [list $flop {*}[center $flop]] }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set size [expr {$total / $count + ($index < $total % $count)}]
      set band [lrange $placed $start [expr {$start + $size - 1}]]
      incr start $size
      set half [expr {$size / 2}]
      set out [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
      set members {}
      foreach entry [concat $out $back] { lappend members [lindex $entry 0] }
      lappend chains $members
    }
    return $chains
  }

  # Chains per domain in proportion to flop count, at least one each
  proc allocate {counts total_chains} {
    set total 0
    dict for {domain count} $counts { incr total $count }
    set shares {}
    set given {}
    dict for {domain count} $counts {
      set share [expr {double($count) * $total_chains / $total}]
      dict set shares $domain $share
      dict set given $domain [expr {max(1, int($share))}]
    }
    while {[tcl::mathop::+ {*}[dict values $given]] < $total_chains} {
      set best ""
      dict for {domain share} $shares {
        set gap [expr {$share - [dict get $given $domain]}]
        if {$best eq "" || $gap > $best_gap} { set best $domain; set best_gap $gap }
      }
      dict incr given $best
    }
    while {[tcl::mathop::+ {*}[dict values $given]] > $total_chains} {
      set best ""
      dict for {domain share} $shares {
        if {[dict get $given $domain] <= 1} continue
        set gap [expr {$share - [dict get $given $domain]}]
        if {$best eq "" || $gap < $best_gap} { set best $domain; set best_gap $gap }
      }
      if {$best eq ""} { error "more clock domains than scan chains" }
      dict incr given $best -1
    }
    return $given
  }

  proc output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $iterm connect $net
    }
    return $net
  }

  # Free a scan_out port from its tie and drive it from the chain's last flop through a buffer
  proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "port $port not found" }
    set port_net [$bterm getNet]
    lassign [driver $port_net] kind term
    if {$kind ne "pin"} { error "$port has no driver to replace" }

    set walked {}
    set source $term
    while {1} {
      set master [master_of $source]
      if {[is_tie $master]} break
      if {![is_buffer $master] || [is_inverter $master]} {
        error "$port is driven by [[$source getInst] getName] ($master), not by a tie"
      }
      lappend walked [$source getInst]
      lassign [driver [input_net [$source getInst] A]] kind source
      if {$kind ne "pin"} { error "$port is not tied off in the netlist" }
    }
    set tie [$source getInst]

    if {[is_buffer [master_of $term]]} {
      set buffer [$term getInst]
      [$buffer findITerm A] connect $net
    } else {
      $term disconnect
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      set buffer [odb::dbInst_create $block $master "${port}_scan_buffer"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }

    # Remove the tie-off cells that no longer drive anything
    foreach inst [concat [lrange $walked 1 end] [list $tie]] {
      set out [$inst getFirstOutput]
      set loads 0
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set loads [expr {[[$out getNet] getITermCount] - 1 + [[$out getNet] getBTermCount]}]
      }
      if {$loads == 0} {
        set dead [expr {$out ne "NULL" ? [$out getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        if {$dead ne "NULL"} { odb::dbNet_destroy $dead }
      }
    }
  }

  proc port_y {block name} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return ""
  }

  proc run {} {
    variable chain_count
    variable gates
    set block [ord::get_db_block]

    set chain_file [file join $::flow_dir scan_chains.txt]

    # Find scan flops and their domains
    set domains {}
    set flops {}
    foreach inst [$block getInsts] {
      if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set domain [domain_of $inst]
        dict set domains [$inst getName] $domain
        dict lappend flops $domain $inst
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "[$inst getName] is not placed" }
      }
    }
    if {![dict size $flops]} { error "no scan flop in the design" }

    # Report domains and clock gates
    set behind {}
    dict for {domain members} $flops {
      foreach flop $members {
        lassign [driver [input_net $flop CLK]] kind term
        if {$kind eq "pin" && [regexp {^ICG} [master_of $term]]} { dict incr behind [[$term getInst] getName] }
      }
    }
    dict for {gate root} $gates {
      set count [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}]
      puts "scan_stitch: clock gate $gate on $root drives $count scan flops"
    }

    set counts {}
    dict for {domain members} $flops { dict set counts $domain [llength $members] }
    set allocation [allocate $counts $chain_count]

    # Order each domain's chains and keep synchronizer first stages off the ends
    set chains {}
    dict for {domain members} $flops {
      foreach chain [order $members [dict get $allocation $domain]] {
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [first_stage [lindex $chain $last] $domain $domains]} { incr last -1 }
        if {$last < 0} { error "chain in $domain holds only synchronizer first stages" }
        if {$last != [llength $chain] - 1} {
          set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        }
        set ys {}
        foreach flop $chain { lappend ys [lindex [center $flop] 1] }
        lappend chains [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $domain $chain]
      }
    }

    # Match chains to scan ports by height
    set ports {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set y [port_y $block "scan_in\[$index\]"]
      lappend ports [list $index [expr {$y eq "" ? $index : $y}]]
    }
    set ports [lsort -real -index 1 $ports]
    set chains [lsort -real -index 0 $chains]

    # Stitch
    set scan_enable [$block findNet scan_en]
    set rows {}
    foreach port $ports entry $chains {
      set index [lindex $port 0]
      lassign $entry y domain chain
      set in_term [$block findBTerm "scan_in\[$index\]"]
      if {$in_term eq "NULL"} { error "port scan_in\[$index\] not found" }
      set net [$in_term getNet]
      foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { error "[$flop getName]/SI is already connected" }
        $si connect $net
        set net [output_net $block $flop]
      }
      drive_port $block "scan_out\[$index\]" $net
      lappend rows [list $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }

    # Check that every scan enable reaches scan_en
    set loose {}
    foreach inst [$block getInsts] {
      set se [$inst findITerm SE]
      if {$se eq "NULL"} continue
      set net [$se getNet]
      while {$net ne "NULL" && $net ne $scan_enable} {
        lassign [driver $net] kind term
        if {$kind ne "pin" || ![is_buffer [master_of $term]] || [is_inverter [master_of $term]]} { set net NULL; break }
        set net [[[$term getInst] findITerm A] getNet]
      }
      if {$net eq "NULL"} { lappend loose [$inst getName] }
    }
    if {[llength $loose]} { error "SE pins not on scan_en: [lrange $loose 0 9]" }

    # Write the chain list
    file mkdir [file dirname $chain_file]
    set out [open $chain_file w]
    puts $out "# chain domain length first last"
    foreach row [lsort -integer -index 0 $rows] { puts $out [join $row " "] }
    close $out

    dict for {domain count} $counts {
      set lengths {}
      foreach row $rows { if {[lindex $row 1] eq $domain} { lappend lengths [lindex $row 2] } }
      puts "scan_stitch: $domain $count flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    }
    puts "scan_stitch: chain list in $chain_file"
  }
}

scan_stitch::run
