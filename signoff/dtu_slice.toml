# --------------------------------------------------------------
# dtu_slice.toml
# Sign-off configuration of the slice partition
# --------------------------------------------------------------
include = "signoff/dtu_slice.limits.toml"
design  = "designs/dtu_slice.json"
patience = 4

[files]
synth = "build/dtu_slice/1_synth.v"
odb   = "build/dtu_slice/6_final.odb"
gds   = "build/dtu_slice/6_final.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dtu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_slice/shift.sdc"]

# Port budgets of the partition, derived from the top's budgets and the
# floorplan in the implementation notes
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]          # 3.0 ns outside the top and 1.5 ns of west strip

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.8]          # 3.3 ns outside the top and 1.5 ns of west strip
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["mdl_*", "cfg_*", "rst_dsp_n"]
modes = ["func"]
input_ns = [0.0, 2.5]          # from top registers in the east column

[[timing.port]]
name = ["frame_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 2.5]         # to top registers in the east column

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 11.5]         # tester's 10 ns and 1.5 ns of the top
output_ns = [0.0, 11.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and the eight chains are stitched after placement; the RTL declares the scan ports with the outputs tied low, and the clock gates carry their test enable on scan_en"

# Scan mode is a port of the slice so that its LEF and RTL agree with the
# top's wiring, and nothing inside reads it: the slice's resets come from
# its ports and its clock gates open on scan_en alone
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is kept as a slice port for the top's test wiring; the slice's clock gates open on scan_en only, so that capture in test mode runs every gate on its enable"

# Timing
[[timing.macro_pin]]
name   = ["u_buffer.g_bank*.u_memory.u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library counted in pF, which no load meets; its delay tables reach 0.064 pF"
