# ----------------------------------------------------------------------
# cts.tcl
# Top clock trees and repair at both corners
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(TOP_FLOW)/test_ports.tcl
source $::env(TOP_FLOW)/summary.tcl
source $::env(TOP_FLOW)/repair.tcl

# ======================================================================
# Mirroring and reports
# ======================================================================
# As in placement, optimize_mirroring runs in a session of its own
# (CTS_STEP=mirror) on the database as read. Runs 36 and 38 built their
# trees from one 5_place.odb and mirrored 9,916 and 9,917 cells. The
# reports of this session read the SDC on the finished tree, as global
# route does. On run 38's tree they give -0.064 ns of slow setup, where
# run 38's single session gave +0.017 ns.
if {[level_env CTS_STEP tree] eq "mirror"} {
    set ::clock_tree_built 1
    load_level 6_cts_legal
    constrain_test_ports
    set_level_dont_use
    set_level_routing TopMetal1
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_level_cells "clock tree"
    report_top_slack "clock tree, repaired"
    report_level_timing "clock tree, repaired" 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    save_level 6_cts
    exit
}

load_level 5_place
constrain_test_ports
set_level_dont_use
set_level_routing TopMetal1

# ======================================================================
# Clock structure
# ======================================================================
# clk_dsp splits at its port into two branches. The slice branch feeds
# the four slice clock pins and no other sink, and is built first, so
# that it reaches the pins as early as its wire allows. The top branch
# feeds the top's own registers, clock gates and banks. It is built as
# an ordinary balanced tree and then started later by a delay chain,
# so that the top's registers sit at the slice registers' latency (the
# slice pin arrival plus the slice's insertion delay from its view).
# Its early branches are delayed only in the ECO, on the extracted
# layout. Placement and global route estimates missed the extracted
# latency of single branches by 0.01 to 0.37 ns (run 25).
source $::env(TOP_FLOW)/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_dsp] getNet]
set port_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]

# Slice branch
# A binary tree of sg13g2_buf_8 along the slices' east edges, with equal
# wire from the port to every slice pin, so the four slices are clocked
# together. Its buffers stand at most 260 um apart. It is taken off the
# port net while the top's tree is built, because the tree builder would
# balance it as one more sink and so delay it.
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dtu_slice"} {
        set pin [[$inst findITerm clk_dsp] getBBox]
        dict set slice_pins [$inst getName] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    }
}
set slice_pins [lsort -stride 2 -index 1 -real $slice_pins]
lassign [dict values $slice_pins] y0 y1 y2 y3
set trunk_x [expr {[level_env TOP_CLOCK_TRUNK_X 3118.0]}]
set low  [expr {($y0 + $y1) / 2.0}]
set high [expr {($y2 + $y3) / 2.0}]
set middle [expr {($y1 + $y2) / 2.0}]

# A net never takes the name of an instance. SPEF names a net's inner
# nodes NET:N, and a reader takes those for pins of the instance of that
# name and drops them (STA-1652).
proc slice_branch_buffer {name x y load_nets} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $load_nets { $load connect $net }
    return [$inst findITerm A]
}
set leaves {}
foreach {name y} $slice_pins {
    set pin [[$block findInst $name] findITerm clk_dsp]
    $pin disconnect
    dict set leaves $name [slice_branch_buffer ${name}_clock_leaf [expr {$trunk_x - 4.0}] $y [list $pin]]
}
set names [dict keys $slice_pins]
set south [slice_branch_buffer slice_clock_south $trunk_x $low \
    [list [dict get $leaves [lindex $names 0]] [dict get $leaves [lindex $names 1]]]]
set north [slice_branch_buffer slice_clock_north $trunk_x $high \
    [list [dict get $leaves [lindex $names 2]] [dict get $leaves [lindex $names 3]]]]
set south [slice_branch_buffer slice_clock_south_repeater $trunk_x [expr {($middle + $low) / 2.0}] [list $south]]
set north [slice_branch_buffer slice_clock_north_repeater $trunk_x [expr {($middle + $high) / 2.0}] [list $north]]
set trunk [slice_branch_buffer slice_clock_middle $trunk_x $middle [list $south $north]]
set repeaters [expr {int(ceil($middle / 260.0)) - 1}]
for {set index $repeaters} {$index > 0} {incr index -1} {
    set trunk [slice_branch_buffer slice_clock_trunk_$index $trunk_x [expr {$middle * $index / ($repeaters + 1)}] [list $trunk]]
}
set slice_root_input [slice_branch_buffer slice_clock_root $port_x 8.0 [list $trunk]]
set slice_root slice_clock_root

# Top branch
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load
$slice_root_input connect [[$block findBTerm clk_dsp] getNet]
split_clock_fanout

# Tree buffers land in the rows only, as in placement.
set displacement {3200 130}
detailed_placement -max_displacement $displacement

# ======================================================================
# Constraints with the tree
# ======================================================================
# Port budgets follow the tree, so the SDC is read again once the clocks
# are propagated.
set ::clock_tree_built 1
read_level_sdc
constrain_test_ports
estimate_parasitics -placement

# ======================================================================
# Top branch delay
# ======================================================================
# Delay stages go between the port and the top tree's root, beside the
# root, until the top's latest register is aligned with the slices'
# latest register at the slow corner. The top's registers then lie
# within the slices' own spread. Each stage is tried with the largest
# delay cell first and kept only if it brings the two closer. The fast
# corner follows, because both branches are mostly cell delay.
set margins [report_clock_branches "trees built"]
set stage 0
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$stage < 16} {
        set before [dict get $margins slow]
        add_clock_stage top_clock_delay_$stage $cell $slice_root
        estimate_parasitics -placement
        set margins [report_clock_branches "stage $stage, $cell"]
        if {abs([dict get $margins slow]) < abs($before)} {
            incr stage
            continue
        }
        remove_buffer_stage top_clock_delay_$stage
        estimate_parasitics -placement
        set margins [report_clock_branches "stage $stage removed"]
        break
    }
}
puts "clock: $stage delay stages on the top branch"
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
report_clock_branches "top branch delayed"
report_top_slack "clock tree"
report_clock_latency -clocks [get_clocks {clk_dsp clk_reg}] -include_internal_latency -digits 3
report_level_timing "clock tree, before repair" 3

# ======================================================================
# Repair
# ======================================================================
# Hold repair covers both corners. The banks' inputs need up to 1.05 ns
# of hold at the slow corner.
repair_top_design -slew_margin 20 -cap_margin 20
repair_top_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -skip_last_gasp
detailed_placement -max_displacement $displacement
write_db [file join [level_env LEVEL_DIR] 6_cts_legal.odb]
