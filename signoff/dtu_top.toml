# --------------------------------------------------------------
# dtu_top.toml
# Sign-off configuration of the top level
# --------------------------------------------------------------
include = "signoff/dtu_top.limits.toml"
design  = "designs/dtu_top.json"
patience = 8

[files]
synth = "build/dtu_top/1_synth.v"
odb   = "build/dtu_top/9_final.odb"
gds   = "build/dtu_top/9_final.gds"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dtu_slice"
lef  = "build/dtu_slice/dtu_slice.lef"
gds  = "build/dtu_slice/6_final.gds"
lib  = { slow = "build/dtu_slice/dtu_slice_slow.lib", typical = "build/dtu_slice/dtu_slice_typ.lib", fast = "build/dtu_slice/dtu_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dtu_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtu_top/shift.sdc"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and the top's chains are stitched after placement; the clock gates are in the RTL with their test enable on scan_en"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset_sync on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_dsp_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode every internal reset comes straight from its port, and the synchronizers are bypassed"

[[crossing]]
scheme = "reset"
from   = ["u_reset_distribution.slice_stages[7]"]
modes  = ["func"]
reason = "the DSP reset, asserted at once from the rst_dsp_n port, clears the register port's running flag on clk_reg, and only its release goes through the reset synchronizer u_running_sync; synthesis merges the top branch's last stage into slice 3's, which is this register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control_crossing.request", "u_control_crossing.acknowledge",
          "u_status_crossing.request", "u_status_crossing.acknowledge",
          "u_reg_reset_sync.stages"]
reason = "four-phase request and acknowledge of the two register set crossings, and the synchronized host reset into the table's clk_dsp logic"

[[crossing]]
scheme = "qualified"
from   = ["u_control_crossing.snapshot", "u_status_crossing.snapshot"]
reason = "held snapshot, loaded through the target clock gate that the synchronized request opens"

# Timing
[[timing.macro_pin]]
name   = ["u_model_table.g_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library counted in pF, which no load meets; its delay tables reach 0.064 pF"

# Power, fed from the chip's core ring at both ends of every TopMetal2 strap
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 115.0], ["TopMetal2", 3942.2, 115.0],
    ["TopMetal2", 1.0, 265.0], ["TopMetal2", 3942.2, 265.0],
    ["TopMetal2", 1.0, 415.0], ["TopMetal2", 3942.2, 415.0],
    ["TopMetal2", 1.0, 565.0], ["TopMetal2", 3942.2, 565.0],
    ["TopMetal2", 1.0, 715.0], ["TopMetal2", 3942.2, 715.0],
    ["TopMetal2", 1.0, 865.0], ["TopMetal2", 3942.2, 865.0],
    ["TopMetal2", 1.0, 1015.0], ["TopMetal2", 3942.2, 1015.0],
    ["TopMetal2", 1.0, 1165.0], ["TopMetal2", 3942.2, 1165.0],
    ["TopMetal2", 1.0, 1315.0], ["TopMetal2", 3942.2, 1315.0],
    ["TopMetal2", 1.0, 1465.0], ["TopMetal2", 3942.2, 1465.0],
    ["TopMetal2", 1.0, 1615.0], ["TopMetal2", 3942.2, 1615.0],
    ["TopMetal2", 1.0, 1765.0], ["TopMetal2", 3942.2, 1765.0],
    ["TopMetal2", 1.0, 1915.0], ["TopMetal2", 3942.2, 1915.0],
]
sources.VSS = [
    ["TopMetal2", 1.0, 40.0], ["TopMetal2", 3942.2, 40.0],
    ["TopMetal2", 1.0, 190.0], ["TopMetal2", 3942.2, 190.0],
    ["TopMetal2", 1.0, 340.0], ["TopMetal2", 3942.2, 340.0],
    ["TopMetal2", 1.0, 490.0], ["TopMetal2", 3942.2, 490.0],
    ["TopMetal2", 1.0, 640.0], ["TopMetal2", 3942.2, 640.0],
    ["TopMetal2", 1.0, 790.0], ["TopMetal2", 3942.2, 790.0],
    ["TopMetal2", 1.0, 940.0], ["TopMetal2", 3942.2, 940.0],
    ["TopMetal2", 1.0, 1090.0], ["TopMetal2", 3942.2, 1090.0],
    ["TopMetal2", 1.0, 1240.0], ["TopMetal2", 3942.2, 1240.0],
    ["TopMetal2", 1.0, 1390.0], ["TopMetal2", 3942.2, 1390.0],
    ["TopMetal2", 1.0, 1540.0], ["TopMetal2", 3942.2, 1540.0],
    ["TopMetal2", 1.0, 1690.0], ["TopMetal2", 3942.2, 1690.0],
    ["TopMetal2", 1.0, 1840.0], ["TopMetal2", 3942.2, 1840.0],
    ["TopMetal2", 1.0, 1990.0], ["TopMetal2", 3942.2, 1990.0],
]
