# Rendezvous-RXL floorplan

set design_input 1_synth.v
source flow/common.tcl

# Check the constraints against the netlist
stop_on_warnings {WARNING|Warning} {
    read_sdc constraints/rxl_top.func.sdc
    check_setup -verbose
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Sum the standard cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Fix the outline of RTL freeze
# The core was sized once, for 51% utilization at 1.25:1, from the netlist of RTL
# freeze. It stays fixed, so that later netlists do not move the outline.
set core_width 211.302
set core_height 169.020
set margin [expr {4 * $row_height}]
set core_x0 [snap $margin $site_width]
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Record the basis of the outline for the floorplan check
odb::dbDoubleProperty_create [ord::get_db_block] synthesized_cell_area $cell_area

# Macro sizes and keep-outs
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]

# The side halo leaves the pin edges room for the router to reach every pin from
# M5, and the halo above and below only separates rows from the macro edge. The
# 256 rd_out wires of a pair leave their channel northwards on M3 and M5, which
# hold 48 tracks per um, so a 14 um channel keeps them under half its tracks
# beside 9.7 um of rows for the write registers.
set halo_x [expr {40 * $site_width}]
set halo_y [expr {4 * $row_height}]
set channel_width [expr {260 * $site_width}]
set pair_gap [expr {2 * $halo_x}]

# Plan the regions from north to south
# The queues sit just under the north edge, the banks under them, the pass-through
# band under the banks, and the PHY side takes the rest.
set queue_y [expr {$core_y1 - $halo_y - $queue_height}]

# Leave a corridor of rows between the bank tops and the queues
# Macros block M2 and M4, the horizontal layers below M6, so with the queues right on the bank
# halos no horizontal M2 or M4 track crosses the channel side above the band, and the bank
# rd_out nets, whose pins sit at the bank tops, detour through the band. The corridor takes
# those nets and the crossbar cells beside the pins.
set corridor [expr {22 * $row_height}]
set bank_y [expr {$queue_y - 2 * $halo_y - $corridor - $bank_height}]
# The 576 pass-through wires run on M4 and M6, about 34 free tracks per um
# once the M6 straps are out, so 24.3 um of band leaves them 70% of those tracks.
set band_height [expr {90 * $row_height}]
set band_y1 [expr {$bank_y - $halo_y}]
set band_y0 [expr {$band_y1 - $band_height}]
puts [format "Floorplan: PHY side %.2f um, band %.2f um, banks at %.2f um, corridor %.2f um, queues at %.2f um" \
    [expr {$band_y0 - $core_y0}] $band_height $bank_y $corridor $queue_y]

# Place the banks
# Each pair faces its pins into a shared channel, the left bank turned by 180
# degrees and the right one mirrored, so that rd_out is on top in both.
set row_width [expr {8 * $bank_width + 4 * $channel_width + 3 * $pair_gap}]
set pair_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {gen_bank\\?\[(\d+)} [$inst getName] -> bank
    set pair [expr {$bank / 2}]
    set x [expr {$pair_x0 + $pair * (2 * $bank_width + $channel_width + $pair_gap)}]
    if {$bank % 2} {
        set x [expr {$x + $bank_width + $channel_width}]
        set orientation MX
    } else {
        set orientation R180
    }
    set bank_x($bank) $x
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Place the queues
# Queue c sits above the left bank of pair c, under its channel's pins, mirrored
# so that its pins face the pair's channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    regexp {gen_queue\\?\[(\d+)} [$inst getName] -> channel
    set x [snap [expr {$bank_x([expr {2 * $channel}]) + ($bank_width - $queue_width) / 2}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $queue_y] -orientation MY
    $inst setPlacementStatus FIRM
}

# Fence the pass-through band
# Stage one sits against the west edge and stage two against the east edge, with
# the gates and repeaters between them in the rest of the band. The fences are
# exclusive, so that no core logic takes the band's tracks from the 576 wires.
# The stage fences are sized for 60% density, with every flop already swapped
# for a scan flop and a port buffer added per bit. Stage one also keeps room for
# two HB4 delay cells a bit, because the zero minimum input delay of noc_in_*
# calls for hold repair on every input, and those cells join the fence.
set growth [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] + [[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth] \
    - [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] getWidth]}]
set hold_room [expr {2 * [[[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] getWidth]}]
foreach name {noc_stage_one noc_stage_two noc_band} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbGroup_create $region $name
}
source flow/band.tcl
set band_y0_dbu [expr {round($band_y0 * $dbu)}]
set band_y1_dbu [expr {round($band_y1 * $dbu)}]
foreach name {noc_stage_one noc_stage_two} cells [list $stage_one $stage_two] {
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
        if {[[$inst getMaster] isSequential]} {
            incr width $growth
            if {$name eq "noc_stage_one"} {
                incr width $hold_room
            }
        }
    }
    set fence_width [expr {$width * $row_height / 0.6 / $band_height}]
    set fence_width [expr {round(ceil($fence_width / $site_width / $dbu) * $site_width * $dbu)}]
    if {$name eq "noc_stage_one"} {
        set x0 [expr {round($core_x0 * $dbu)}]
        set x1 [expr {$x0 + $fence_width}]
    } else {
        set x1 [expr {round($core_x1 * $dbu)}]
        set x0 [expr {$x1 - $fence_width}]
    }
    odb::dbBox_create [$block findRegion $name] $x0 $band_y0_dbu $x1 $band_y1_dbu
    set fence_x($name) [list $x0 $x1]
    puts [format "Floorplan: %s fence %.3f um wide" $name [expr {$fence_width / double($dbu)}]]
}
odb::dbBox_create [$block findRegion noc_band] [lindex $fence_x(noc_stage_one) 1] $band_y0_dbu \
    [lindex $fence_x(noc_stage_two) 0] $band_y1_dbu

# Place the pins
source flow/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks {*}$pin_exclusions

# Insert taps and cut the rows around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Check the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] is not placed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "Floorplan: [llength $macros] macros placed inside the core without overlap"

write_db $flow_dir/2_floorplan.odb
