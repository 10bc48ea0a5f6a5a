include = "signoff/ramus_sfc.limits.toml"
design = "designs/ramus_sfc.json"

[vars]
views = "build/sfc_channel"

[files]
synth = "build/ramus_sfc/1_synth.v"
odb = "build/ramus_sfc/6_final.odb"
gds = "build/ramus_sfc/6_final.gds"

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
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only opens the clock gates through their test pins"

[[macro]]
name = "sfc_channel"
lef = "$views/sfc_channel.lef"
gds = "build/sfc_channel/6_final.gds"
lib = { slow = "$views/sfc_channel_slow.lib", typical = "$views/sfc_channel_typ.lib", fast = "$views/sfc_channel_fast.lib" }
