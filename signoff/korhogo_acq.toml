include = ["signoff/korhogo_acq.limits.toml", "signoff/power_sources.toml"]
design = "build/base/src/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow-eco/results/6_final.odb"
gds = "build/flow-eco/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "outside reset pins, each sampled by a two-flop synchroniser of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in scan mode the resets bypass their synchronisers and come straight from the pins"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte strobes are ignored, registers are word-addressed and no register has bits 31:24, as the interface description states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, added by the stitching script"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0"
