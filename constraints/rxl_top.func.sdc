# Rendezvous-RXL functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Rises with every second core_clk edge, so paths between the two are timed as synchronous.
create_clock -name cfg_clk -period 1882.353 [get_ports cfg_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

create_clock -name noc_clk -period 1000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# Test controls
# Both are tied low by the chip outside test, which removes the scan shift and reset bypass paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical corner only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
# Their setup and hold checks carry the same 10%. OpenSTA takes a hold check's derate
# from -early, so both factors are 1.10.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core_outside [at_mean_arrival core_clk]

# PHY halves
set_input_delay {*}$core_outside -max 376 [get_ports phy_*]
set_input_delay {*}$core_outside -min 0 [get_ports phy_*]

# Channels
set_output_delay {*}$core_outside -max 423 [get_ports {ch_*_valid ch_*_data* ch_*_side*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ch_*_valid ch_*_data* ch_*_side*}]
set_input_delay {*}$core_outside -max 423 [get_ports ch_*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ch_*_ready]

# Credits, replay and acknowledge
set_output_delay {*}$core_outside -max 470 [get_ports tx_*]
set_output_delay {*}$core_outside -min 0 [get_ports tx_*]

# Core reset
# The port is asynchronous and only the synchronizer samples it, so each edge of the port
# must reach its first stage within one cycle and has no hold relation to any clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 941.176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# cfg_clk ports
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                            axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_outside -max 753 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 753 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Register reset
# The port is asynchronous. The two synchronizers take it within one cfg_clk cycle, one to
# reset the readies and then the registers at an edge and one to drop the AXI4-Lite valid
# outputs at once, so it has no hold relation to any clock.
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1882.353 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# noc_clk ports
set noc_outside [at_mean_arrival noc_clk]

# Pass-through
set_input_delay {*}$noc_outside -max 500 [get_ports noc_in_*]
set_input_delay {*}$noc_outside -min 0 [get_ports noc_in_*]
set_output_delay {*}$noc_outside -max 500 [get_ports noc_out_*]
set_output_delay {*}$noc_outside -min 0 [get_ports noc_out_*]

# Scan ports
# Idle in this mode. Every chain stays in one domain, so each port is timed to the
# clock of the register at its end of the chain, with half a period outside.
proc chain_clock {registers} {
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
            foreach clock [get_property $pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return core_clk
}

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -endpoints_only -only_cells -flat]]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {[get_property [get_clocks $clock] period] / 2}] $port
    set_input_delay {*}$outside -min 0 $port
}

foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -startpoints_only -only_cells -flat]]
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max [expr {[get_property [get_clocks $clock] period] / 2}] $port
    set_output_delay {*}$outside -min 0 $port
}
