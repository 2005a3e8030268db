# Rendezvous-RXL pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set band [lindex [[$block findRegion noc_stage_one] getBoundaries] 0]
set band_y0 [expr {[$band yMin] / double($dbu)}]
set band_y1 [expr {[$band yMax] / double($dbu)}]

# Slot k of the PHY half enters under bank k
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {gen_bank\\?\[(\d+)} [$inst getName] -> slot
    set names {}
    for {set bit [expr {128 * $slot}]} {$bit < 128 * ($slot + 1)} {incr bit} {
        lappend names "phy_data\[$bit\]"
    }
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names $names \
        -region bottom:[expr {[$box xMin] / double($dbu)}]-[expr {[$box xMax] / double($dbu)}]
}
set_io_pin_constraint -pin_names [get_ports {phy_valid phy_half phy_seq* phy_type phy_fec phy_uncorrectable phy_crc*}] \
    -region bottom:*

# Each channel leaves from its quarter of the north edge
foreach name {req wrh wrd io} quarter {0 1 2 3} {
    set x0 [expr {$core_x0 + $quarter * $core_width / 4}]
    set_io_pin_constraint -pin_names [get_ports ch_${name}_*] \
        -region top:$x0-[expr {$x0 + $core_width / 4}]
}

# The pass-through keeps to the band
# The inputs also take 20 um of the west edge below the band. Within the band alone the
# 576 input wires and the 576 wires that leave stage one share the horizontal tracks of
# the stage-one fence and overflow them.
set noc_in_y0 [expr {$band_y0 - 20.0}]
set_io_pin_constraint -pin_names [get_ports noc_in_*] -region left:$noc_in_y0-$band_y1
set_io_pin_constraint -pin_names [get_ports noc_out_*] -region right:$band_y0-$band_y1

# Transmit side under the band, registers above it, test and clocks at the west
set_io_pin_constraint -pin_names [get_ports tx_*] -region right:$core_y0-$band_y0
set_io_pin_constraint -pin_names [get_ports axi_*] -region right:$band_y1-$core_y1
set_io_pin_constraint -pin_names [get_ports {*_clk *_rst_n scan_* test_mode}] -region left:$core_y0-$noc_in_y0

# Place the clock pins apart
# Clock nets carry double spacing, which the minimum pin pitch breaks at the pins. Each clock
# pin gets its own M6 track 3 um apart, and the 2 um around it stay free of other pins.
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set pin_exclusions {}
foreach clock {core_clk noc_clk cfg_clk} offset {6.0 9.0 12.0} {
    set wanted [expr {round(($core_y0 + $offset) * $dbu)}]
    set track [lindex $m6_tracks 0]
    foreach candidate $m6_tracks {
        if {abs($candidate - $wanted) < abs($track - $wanted)} { set track $candidate }
    }
    set y [expr {$track / double($dbu)}]
    place_pin -pin_name $clock -layer M6 -location [list 0.0345 $y] -pin_size {0.069 0.032}
    lappend pin_exclusions -exclude left:[expr {$y - 1.0}]-[expr {$y + 1.0}]
}
