# ----------------------------------------------------------------------
# fix.tcl
# Top setup and hold fixes after the clock balance
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(TOP_FLOW)/test_ports.tcl
source $::env(TOP_FLOW)/summary.tcl
source $::env(FLOW_COMMON)/clock_balance.tcl

set dir     [level_env LEVEL_DIR]
set reports [file join $dir reports]
set ::clock_tree_built 1

# ======================================================================
# Extracted timing
# ======================================================================
# The ECO repairs only hold. In run 36 the evaluator's accumulator paths
# (rho_value[31], q_value[31]) read -0.158 ns of setup on the routed
# extraction, before the ECO, and one hold path -0.014 ns after it. Both
# are repaired here on the extraction of the ECO's layout, in a session
# after the one that extracts it.
if {[level_env FIX_STEP repair] eq "extract"} {
    read_db [file join $dir 8_1_eco.odb]
    read_level_liberty
    define_process_corner -ext_model_index 0 X
    foreach corner {slow fast} {
        set scale $::level_rc_scale($corner)
        extract_parasitics -ext_model_file [file join [level_env PLATFORM_DIR] rcx_patterns.rules]
        adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
        write_spef [file join $dir 8_2_fix_$corner.spef]
    }
    exit
}

load_level 8_1_eco
constrain_test_ports
set_level_dont_use
set_level_routing TopMetal1
set_thread_count [level_env TOP_ROUTE_THREADS 8]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $dir 8_2_fix_$corner.spef]
}
report_top_slack "balanced, extracted"

# ======================================================================
# Setup and hold repair
# ======================================================================
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set before [net_pins]
remove_fillers
global_route -start_incremental

# Buffers on the failing paths
# Timing-driven placement keeps the buffers that it puts on nets while
# the cells are still spread out. On the evaluator's carry chains each
# costs about 0.2 ns on the routed layout, where its driver can drive the
# two loads itself, so those on paths short of the target are removed.
set unbuffer {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.10] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} { continue }
        set cell [get_cells -of_objects $pin]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} { continue }
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        set input [[$inst findITerm A] getNet]
        if {[[$iterm getNet] getSigType] eq "CLOCK"} { continue }
        if {[llength [[$iterm getNet] getBTerms]] || [llength [$input getBTerms]]} { continue }
        lappend unbuffer [$inst getName]
    }
}
set unbuffer [lsort -unique $unbuffer]
puts "fix: [llength $unbuffer] buffers removed from failing paths"
foreach name $unbuffer {
    remove_buffer_stage $name
}

repair_timing -setup -setup_margin 0.02 -max_utilization 90
repair_timing -hold -hold_margin 0.08 -setup_margin 0.02 -max_utilization 90

# ======================================================================
# Incremental route
# ======================================================================
detailed_placement -max_displacement {3200 130}
set after   [net_pins]
set touched 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} { continue }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
global_route -end_incremental
puts "fix: $touched nets rerouted"
proc route_fix {} {
    upvar #0 reports reports
    detailed_route \
        -output_drc [file join $reports 8_2_fix_drc.rpt] \
        -verbose 1
}
route_fix

set round 0
while {[check_antennas -report_file [file join $reports 8_2_fix_antennas.rpt]] && $round < 2} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    route_fix
    incr round
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_level_cells "setup and hold fix"
save_level 8_2_fix
