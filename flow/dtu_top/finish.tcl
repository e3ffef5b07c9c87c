# ----------------------------------------------------------------------
# finish.tcl
# Final database, extraction per corner and final timing
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(TOP_FLOW)/summary.tcl

set dir [level_env LEVEL_DIR]
set stage [level_env FINAL_SOURCE 8_1_eco]
read_db [file join $dir $stage.odb]
read_level_liberty

# The SDC is read unchanged, with both test ports held by case analysis,
# and ahead of the parasitics so that its port loads are timed with them.
set ::clock_tree_built 1
read_sdc [level_env LEVEL_SDC]

# ======================================================================
# Final database
# ======================================================================
# The slice blockages served the router only.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
global_connect

# Written ahead of extraction, which drops the router's patches.
if {[level_env FINAL_WRITE 1]} {
    write_db  [file join $dir 9_final.odb]
    write_def [file join $dir 9_final.def]
    write_verilog [file join $dir 9_final.v]
}

# ======================================================================
# Extraction
# ======================================================================
# One extraction a corner, scaled as the estimates are (slow 1.11, fast
# 0.89), which is how far the kit's extreme corners lie from the rules.
if {[level_env FINAL_EXTRACT 1]} {
    define_process_corner -ext_model_index 0 X
    foreach corner {slow fast} {
        set scale $::level_rc_scale($corner)
        extract_parasitics -ext_model_file [file join [level_env PLATFORM_DIR] rcx_patterns.rules]
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef [file join $dir 9_final_$corner.spef]
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner [file join $dir 9_final_$corner.spef]
}

# ======================================================================
# Timing as signed off
# ======================================================================
report_level_cells final
report_top_slack "final, [file tail [level_env LEVEL_SDC]]"
report_clock_latency -clocks [get_clocks {clk_dsp clk_reg}] -include_internal_latency -digits 3
report_level_timing "final" 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
