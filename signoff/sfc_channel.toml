include = "signoff/sfc_channel.limits.toml"
design = "designs/sfc_channel.json"

[files]
synth = "build/sfc_channel/1_synth.v"
odb = "build/sfc_channel/6_final.odb"
gds = "build/sfc_channel/6_final.gds"

# power over the sustained part of the full_load workload
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# the kit's behavioural core, behind a wrapper that can hold read bits stuck for the mbist_fault run
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sfc_bank_fault.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc_channel_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sfc_channel_mbist.sdc"]

# ports driven and read by the top's distribution and output registers
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only opens the clock gates through their test pins"

[[allow]]
what = "unread_input"
names = ["cfg_drop"]
reason = "the dropped-writer field is read only with LANES = 3; the port stays so that the partition's interface does not follow LANES"
