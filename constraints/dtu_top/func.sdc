# ----------------------------------------------------------------------
# func.sdc
# dtu_top constraints, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
create_clock -name clk_reg -period 50.0  [get_ports clk_reg]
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
# Test mode off: resets come from the synchronizers and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Shift off: every scan flop captures its functional D input.
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Port environment
# ======================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set reg_outside [at_mean_arrival clk_reg]

# ======================================================================
# clk_dsp interfaces
# ======================================================================
# Sampler, west edge
set sampler_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$dsp_outside -max 3.0 $sampler_inputs
set_input_delay {*}$dsp_outside -min 0.0 $sampler_inputs

# Epoch strobe, south edge
set_input_delay {*}$dsp_outside -max 3.3 [get_ports epoch_strobe]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports epoch_strobe]

# Packetizer, east edge
set_input_delay  {*}$dsp_outside -max 3.3 [get_ports pkt_ready]
set_input_delay  {*}$dsp_outside -min 0.0 [get_ports pkt_ready]
set packet_outputs [get_ports {pkt_valid pkt_data[*] pkt_slice[*]}]
set_output_delay {*}$dsp_outside -max 3.3 $packet_outputs
set_output_delay {*}$dsp_outside -min 0.0 $packet_outputs

# Scan ports of the slices and of the top's clk_dsp chains, west edge
# Chains 0 to 36 shift on clk_dsp, 37 and 38 on clk_reg.
set dsp_scan_inputs  [get_ports {scan_en scan_mode}]
set dsp_scan_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend dsp_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$dsp_outside -max 3.3 $dsp_scan_inputs
set_input_delay  {*}$dsp_outside -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp_outside -max 3.3 $dsp_scan_outputs
set_output_delay {*}$dsp_outside -min 0.0 $dsp_scan_outputs

# ======================================================================
# clk_reg interfaces
# ======================================================================
# Host register port, south edge
set host_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 20.0 $host_inputs
set_input_delay  {*}$reg_outside -min 0.0  $host_inputs
set_output_delay {*}$reg_outside -max 20.0 $host_outputs
set_output_delay {*}$reg_outside -min 0.0  $host_outputs

# Top's clk_reg chains, west edge
set reg_scan_inputs  [get_ports {scan_in[37] scan_in[38]}]
set reg_scan_outputs [get_ports {scan_out[37] scan_out[38]}]
set_input_delay  {*}$reg_outside -max 3.3 $reg_scan_inputs
set_input_delay  {*}$reg_outside -min 0.0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max 3.3 $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_scan_outputs

# ======================================================================
# Resets
# ======================================================================
# Both resets are asynchronous outside the block and reach only the
# reset synchronizers, so their assertion is bounded to one clk_dsp
# period and the release is timed inside by the synchronizers. Each
# carries a zero input delay on its own clock only to mark its domain.
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_dsp_n rst_reg_n}]
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ======================================================================
# Crossings between clk_dsp and clk_reg
# ======================================================================
# The clocks are asynchronous. Every path between them ends on the first
# stage (meta) of a sync_2ff, on a copy register of a handshake_crossing,
# which loads a snapshot that the handshake holds still, or on the clear
# of the running flag's reset synchronizer (u_running_sync), whose
# release passes through its own two stages.
# Each is bounded to one clk_dsp period, and hold and removal are not
# checked on them because the two edges have no fixed relation.
# Synthesis names a copy register after the crossing's target_data port
# where the port is the register alone (the status crossing), and keeps
# target_copy and held_copy where held bits join it (the control
# crossing), so all three names are listed.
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
