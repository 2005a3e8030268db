# Rendezvous-RXL sign-off configuration
include = "signoff/rxl_top.limits.toml"
design = "design.json"
patience = 4

# edge-aligned clocks from one PLL
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/rxl_top.func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/rxl_top.shift.sdc"]

# macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan added in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# register-port fields that the register map leaves unused (interface specification,
# AXI4-Lite register port): address bits 1:0, the prot inputs, the upper write bytes
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot",
         "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the interface specification ignores address bits 1:0 and the prot inputs, and no register holds more than the two low bytes of a write"

# outputs that are constant by the interface specification
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[21]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]",
         "ch_req_side[15]", "ch_wrh_side[15]", "ch_wrd_side[15]", "ch_io_side[15]"]
reason = "responses are OKAY or SLVERR only, the identification word has these upper bits at 0 and every other register is at most 16 bits wide, and sideband bit 15 is reserved as 0 (interface specification, AXI4-Lite register port and Channels)"

# asynchronous resets, functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports; each domain samples its port in a two-flop synchronizer without reset, so that every register takes the assertion and the release at one edge, cfg_clk's readies fall one edge before its other registers reset, and cfg_clk's second synchronizer clears asynchronously only to drop the AXI4-Lite valid outputs at once"

# channel ready inputs, north edge, agreed with the consumers
[[timing.port]]
name = "ch_*_ready"
modes = ["func"]
input_ns = [0.0, 0.423]

# scan ports in functional mode, half a period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift, against the tester's 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads outside the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
