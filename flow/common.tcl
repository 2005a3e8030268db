# Rendezvous-RXL libraries and wire models

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# Read the technology, cells and macros, or the database that holds them
if {$design_input eq "1_synth.v"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
} else {
    read_db $flow_dir/$design_input
}

# Read Liberty at the slow and fast corners
# The SRAM views are typical only and are read once for each corner. The kit's fast
# RVT SIMPLE library is a later release that groups the XOR, XNOR and half adder
# arcs differently, so OpenSTA warns for each of them and still times the fast
# corner from the fast library.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# Link the synthesized netlist
if {$design_input eq "1_synth.v"} {
    read_verilog $flow_dir/1_synth.v
    link_design rxl_top
}

# Set the wire models
# The signal pair is the extracted R and C of routed nets over the placement estimate's length,
# so it carries the detour of routed wires, which the platform's pair underestimates.
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance 0.0400 -capacitance 0.232

# Estimate clock wires on M5, where the tree's long branches are routed
# The calibrated clock pair (50.3 ohm/um, 0.195 fF/um) is mostly the leaf stubs on M2 and M3,
# and does not fit the long branches that set the skew.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar cells from repair
# The platform's bars keep the small cells out for pin access. The HB delay cells are
# freed again because one of them replaces two or three hold buffers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
unset_dont_use HB*

# Fail on warnings
# Run body and stop when the tool printed a line that matches pattern.
proc stop_on_warnings {pattern body} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $body} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set found [lsearch -all -inline -regexp [split $text "\n"] $pattern]
    if {[llength $found]} {
        error "[llength $found] warnings, the first: [lindex $found 0]"
    }
}

# Put repair buffers into the fence of the cells they serve
# Repair adds buffers outside every group, so a chain of hold cells between two cells of
# one fence lands outside it and its nets cross the fence edge twice. A chain of buffers
# joins a group when its driver and every load beyond it belong to that group. A chain
# that an input port drives joins the group of its loads when they all belong to one, as
# the hold cells on the noc_in inputs do to the stage-one fence.
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue

        # Walk up to the first cell that is not an ungrouped buffer
        set chain [list $inst]
        set net [$input getNet]
        set driver_group ""
        set from_port 0
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { set from_port 1 }
                }
                break
            }
            if {[$driver getGroup] eq "NULL" && [regexp {^(HB|BUF)} [[$driver getMaster] getName]] && $driver ni $chain} {
                lappend chain $driver
                set net [[$driver findITerm A] getNet]
                continue
            }
            if {[$driver getGroup] ne "NULL"} { set driver_group [[$driver getGroup] getName] }
            break
        }
        if {$driver_group eq "" && !$from_port} continue

        # Walk down through ungrouped buffers; every other load must be in the same group
        # A port-driven chain is walked from its first buffer, and its group is that of the
        # first grouped load.
        if {$from_port} {
            set queue [list [lindex $chain end]]
        } else {
            set queue [list $inst]
        }
        set fits 1
        while {[llength $queue] && $fits} {
            set queue [lassign $queue current]
            set out [[$current getFirstOutput] getNet]
            if {$out eq "NULL"} continue
            foreach iterm [$out getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[$load getGroup] ne "NULL"} {
                    if {$driver_group eq ""} { set driver_group [[$load getGroup] getName] }
                    if {[[$load getGroup] getName] ne $driver_group} { set fits 0 }
                } elseif {[regexp {^(HB|BUF)} [[$load getMaster] getName]]} {
                    if {$load ni $chain} { lappend chain $load; lappend queue $load }
                } else {
                    set fits 0
                }
            }
            if {[$out getBTermCount]} { set fits 0 }
        }
        if {!$fits || $driver_group eq ""} continue
        set group [$block findGroup $driver_group]
        foreach member $chain {
            if {[$member getGroup] eq "NULL"} { $group addInst $member; incr joined }
        }
    }
    puts "join_fences: $joined repair buffers joined their fences"
}
