include = "signoff/ramus_sfc.limits.toml"
design = "designs/ramus_sfc.json"

# aclk is divided from the core clock outside the block with rising edges aligned
related_clocks = [["clk", "aclk"]]

[vars]
views = "build/sfc_channel"

[files]
synth = "build/ramus_sfc/1_synth.v"
odb = "build/ramus_sfc/6_final.odb"
gds = "build/ramus_sfc/6_final.gds"

# the chip grid feeds each rail through five taps on its north-edge bus, at W/10 to 9W/10
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [["TopMetal1", 456.912, 2270.435], ["TopMetal1", 1370.736, 2270.435], ["TopMetal1", 2284.56, 2270.435], ["TopMetal1", 3198.384, 2270.435], ["TopMetal1", 4112.208, 2270.435]]
sources.VSS = [["TopMetal1", 456.912, 2213.31], ["TopMetal1", 1370.736, 2213.31], ["TopMetal1", 2284.56, 2213.31], ["TopMetal1", 3198.384, 2213.31], ["TopMetal1", 4112.208, 2213.31]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# the kit's behavioural core, behind a wrapper that can hold read bits stuck for the mbist_fault run
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sfc_bank_fault.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ramus_sfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ramus_sfc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ramus_sfc_mbist.sdc"]

[[inserted]]
hold = { test_mode = 0, scan_en = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only opens the clock gates through their test pins; the channels' scan inputs, tied low in the RTL, are driven by the top's chain segments"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "outside pins, asynchronous to the clocks; each is sampled as data by a two-stage synchronizer in its own domain whose own reset is tied off, so assertion and release both take effect on clock edges and the clock must run while the reset is low; rst_n passes two more flip-flops after its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test_mode the synchronizers are bypassed and both resets reach the registers directly; they are steady through each shift, and a pattern may assert one between load and unload and release it before the unload"

[[macro]]
name = "sfc_channel"
lef = "$views/sfc_channel.lef"
gds = "build/sfc_channel/6_final.gds"
lib = { slow = "$views/sfc_channel_slow.lib", typical = "$views/sfc_channel_typ.lib", fast = "$views/sfc_channel_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is not decoded"

[[allow]]
what = "latch"
names = ["u_clock_reset.g_channel_gate[0].u_gate.enable_lockup", "u_clock_reset.g_channel_gate[1].u_gate.enable_lockup", "u_clock_reset.g_channel_gate[2].u_gate.enable_lockup", "u_clock_reset.g_channel_gate[3].u_gate.enable_lockup"]
reason = "scan lockup latches, open while clk is low, on the chain links out of the channel gates' enable registers, which are clocked on an early branch of the tree (flow/ramus_sfc/stitch.tcl); they carry no function data"
