# ----------------------------------------------------------------------
# shift.sdc
# dtu_top constraints, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_dsp -period 50.0 [get_ports clk_dsp]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Mode
# ======================================================================
# Test mode on: every internal reset comes from its port and the clock
# gates are open.
set_case_analysis 1 [get_ports scan_mode]
# Shift on: every scan flop loads its SCD input from the chain.
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Port environment
# ======================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set reg_outside [at_mean_arrival clk_reg]

# ======================================================================
# clk_dsp ports
# ======================================================================
# Tester budget of 10 ns on every port. Chains 0 to 36 and every port
# outside the host port shift or are sampled on clk_dsp.
set dsp_inputs [get_ports {smp_valid smp_data[*] epoch_strobe pkt_ready scan_en scan_mode}]
set dsp_outputs [get_ports {pkt_valid pkt_data[*] pkt_slice[*]}]
for {set chain 0} {$chain < 37} {incr chain} {
    lappend dsp_inputs  [get_ports "scan_in\[$chain\]"]
    lappend dsp_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$dsp_outside -max 10.0 $dsp_inputs
set_input_delay  {*}$dsp_outside -min 0.0  $dsp_inputs
set_output_delay {*}$dsp_outside -max 10.0 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0.0  $dsp_outputs

# ======================================================================
# clk_reg ports
# ======================================================================
# Host port and the top's chains 37 and 38
set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[37] scan_in[38]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[37] scan_out[38]}]
set_input_delay  {*}$reg_outside -max 10.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $reg_inputs
set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0  $reg_outputs

# ======================================================================
# Resets
# ======================================================================
# In test mode the reset ports reach every flop's reset directly. They
# stay asynchronous, bounded to one clk_dsp period as in func, and each
# carries a zero input delay on its own clock only to mark its domain.
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_dsp_n rst_reg_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ======================================================================
# Crossings between clk_dsp and clk_reg
# ======================================================================
# The clocks stay asynchronous and no chain mixes them. The functional
# crossings keep the bound of func, in case a scan flop's D input is
# still traced with scan_en high.
set crossing_patterns {
    *_sync.meta*
    *_crossing.target_data*
    *_crossing.target_copy*
    *_crossing.g_held.held_copy*
    u_running_sync.stages*
}

foreach {launch capture} {clk_reg clk_dsp clk_dsp clk_reg} {
    set crossing_cells {}
    foreach cell [all_registers -cells -clock $capture] {
        set name [get_full_name $cell]
        foreach pattern $crossing_patterns {
            if {[string match $pattern $name]} {
                lappend crossing_cells $cell
                break
            }
        }
    }
    # One clk_dsp period from the other clock into these registers
    set_max_delay 8.333 -ignore_clock_latency -from [get_clocks $launch] -to $crossing_cells
    # No hold check, because the two clock edges have no fixed relation
    set_false_path -hold -from [get_clocks $launch] -to $crossing_cells
}
