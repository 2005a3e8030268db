# Rendezvous-RXL placement

set step $::env(PLACE_STEP)
set design_input [dict get {scan 2_pdn.odb gpl 3_scan.odb stitch 3_gpl.odb place 3_stitch.odb} $step]
source flow/common.tcl
set block [ord::get_db_block]

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the constraints
# The flow leaves the test controls free, so that repair also buffers the scan
# enable and reset bypass nets. Their paths are not timed here.
if {$step in {gpl place}} {
    stop_on_warnings {WARNING|Warning} {
        read_sdc constraints/rxl_top.func.sdc
        unset_case_analysis [get_ports {scan_en test_mode}]
        set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]
        set_false_path -from [get_ports {scan_en test_mode}]
    }
}

switch $step {
    scan {
        # Swap the flops for scan flops
        if {[file exists flow/scan_swap.tcl]} {
            source flow/scan_swap.tcl
        } else {
            puts "Placement: flow/scan_swap.tcl does not exist, so the flops stay without scan"
        }
        write_db $flow_dir/3_scan.odb
    }

    gpl {
        source flow/band.tcl

        # Place roughly, then the pins within their regions, then the cells again
        global_placement -skip_io -density 0.6
        source flow/pins.tcl
        place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks {*}$pin_exclusions
        global_placement -timing_driven -routability_driven -density 0.6
        write_db $flow_dir/3_gpl.odb
    }

    stitch {
        # Stitch the chains by location
        if {[file exists flow/scan_stitch.tcl]} {
            source flow/scan_stitch.tcl
        } else {
            puts "Placement: flow/scan_stitch.tcl does not exist, so no chain is stitched"
        }
        write_db $flow_dir/3_stitch.odb
    }

    place {
        estimate_parasitics -placement

        # Buffer the ports
        # The pass-through buffers join their stage's fence.
        buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

        # Take the buffers off the pass-through inputs
        # The 576 buffers crowd the west end of the stage-one fence and overflow its
        # tracks, so each input drives its register directly.
        set input_buffers {}
        foreach bterm [$block getBTerms] {
            if {![string match noc_in_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} { lappend input_buffers [$inst getName] }
            }
        }
        if {[llength $input_buffers]} {
            remove_buffers {*}$input_buffers
        }
        puts "Placement: [llength $input_buffers] pass-through input buffers removed"
        source flow/band.tcl

        # Remove the repeaters that timing-driven placement left between the stages
        # They joined no fence while placed, so they lie outside the band and would
        # zigzag the pass-through once legalized into it.
        set repeaters {}
        foreach inst [[$block findGroup noc_band] getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend repeaters [$inst getName]
            }
        }
        if {[llength $repeaters]} {
            remove_buffers {*}$repeaters
        }

        # Give every constant input a tie cell of its own
        # Synthesis leaves one tie cell of each kind for the whole block, and no
        # repair buffers a constant net.
        repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
        repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

        # Repair slew, capacitance and fanout, then legalize
        # Legalizing moves the band's new repeaters into their fence, so the
        # repair is run again on the legal positions. The margins leave room for
        # the later moves of hold and clock repair.
        foreach pass {first second} {
            repair_design -slew_margin 10 -cap_margin 10
            source flow/band.tcl
            detailed_placement
            estimate_parasitics -placement
        }

        # optimize_mirroring is left out because it breaks ties by the heap layout, which
        # follows the checkout path and the environment, so placement would not be repeatable.
        check_placement -verbose
        report_check_types -max_slew -max_capacitance -max_fanout -violators

        # Connect the supplies of the new cells
        global_connect
        set unconnected 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr unconnected
                }
            }
        }
        if {$unconnected} {
            error "$unconnected supply pins are not connected"
        }

        write_db $flow_dir/3_place.odb

        # Report timing at the slow corner
        estimate_parasitics -placement
        foreach clock {core_clk cfg_clk noc_clk} {
            set worst [get_property [lindex [find_timing_paths -path_group $clock -corner slow] 0] slack]
            set total 0.0
            foreach path [find_timing_paths -path_group $clock -corner slow -group_path_count 100000 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
            }
            puts [format "Placement: %s worst slack %.1f ps, total negative slack %.1f ps" $clock $worst $total]
            report_checks -corner slow -path_delay max -group_path_count 3 -path_group $clock \
                -fields {slew cap fanout} -format full_clock_expanded
        }
        report_design_area
        report_cell_usage
    }
}
