# Rendezvous-RXL scan shift mode

set_units -time ps -capacitance fF

# Clocks
# The tester drives scan_clk on all three clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk noc_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Both are held high through the shift. The reset synchronizers then pass the reset ports through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets
# The tester holds both resets released through every shift, because an assertion would
# clear the chains. It resets the block before the first shift only.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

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

# scan_clk ports
set tester [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# Held inputs
# The tester holds the inputs through the shift. They get the chains' budget, so that
# every path in the block stays timed.
set held_inputs [get_ports {phy_* ch_*_ready noc_in_*
                            axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready
                            axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$tester -max 2000 $held_inputs
set_input_delay {*}$tester -min 0 $held_inputs

# Ignored outputs
# The tester ignores the functional outputs through the shift. They keep the chains'
# budget, so that every path in the block stays timed.
set ignored_outputs [get_ports {ch_*_valid ch_*_data* ch_*_side* tx_* noc_out_*
                                axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$tester -max 2000 $ignored_outputs
set_output_delay {*}$tester -min 0 $ignored_outputs
