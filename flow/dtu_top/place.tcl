# ----------------------------------------------------------------------
# place.tcl
# Top placement, scan stitching and repair
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(TOP_FLOW)/repair.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(TOP_FLOW)/test_ports.tcl

# ======================================================================
# Mirroring and reports
# ======================================================================
# optimize_mirroring visits nets of equal length in the order of their
# addresses in memory. After placement and repair that order follows the
# session's history, even its environment, and three builds from one
# 4_pdn.odb mirrored 9,177, 9,178 and 9,179 cells (run record Top Global
# Route Repeatability). Mirroring therefore runs in a session of its own
# (PLACE_STEP=mirror) on the database as read, where its result repeats.
if {[level_env PLACE_STEP place] eq "mirror"} {
    load_level 5_place_legal
    constrain_test_ports
    set_level_dont_use
    set_level_routing TopMetal1
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_level_cells placed
    check_spares
    check_revision_ties
    report_spare_utilization
    report_level_timing "detailed placement" 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    save_level 5_place
    write_def [file join [level_env LEVEL_DIR] 5_place.def]
    exit
}

load_level 4_pdn
set_level_dont_use
set_level_routing TopMetal1

# ======================================================================
# Revision ties
# ======================================================================
# The sixteen kept tie cells of the revision field are dont_touch with
# their nets before any buffering or repair, and placed after global
# placement.
protect_revision_ties

# ======================================================================
# Test ports in the flow
# ======================================================================
constrain_test_ports

# ======================================================================
# Port buffers
# ======================================================================
# Every switching port gets its own buffer, which the placer then pulls
# to the port. The clocks are left to the tree.
buffer_ports -inputs -outputs

# ======================================================================
# Global placement
# ======================================================================
set density [level_env TOP_PLACE_DENSITY 0.60]
global_placement -density $density -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_level_timing "global placement" 3

# Each bit's high and low tie side by side, next to the register file
place_revision_ties

# ======================================================================
# Capture registers
# ======================================================================
# Each DOUT capture flop goes into the channel beside its own pin and is
# fixed there while the rest settles. Left to the placer, bank 1's flops
# missed setup by up to 0.29 ns on the 6.6 ns clock-to-output path.
# The channel has no partial blockage, because the detailed placer takes
# one as a hard blockage and moved the flops 570 um west of it.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set halo       [expr {round(2.88 * $dbu)}]
set core_y     [[$block getCoreArea] yMin]
set capture_flops {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} { continue }
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin_box [$iterm getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set row_y   [expr {$core_y + (($pin_y - $core_y) / $row_height) * $row_height}]
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {$flop eq $bank || ![[$flop getMaster] isSequential]} { continue }
            if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + $halo}]
            } else {
                set x [expr {[$box xMin] - $halo - [[$flop getMaster] getWidth]}]
            }
            $flop setLocation $x $row_y
            $flop setPlacementStatus LOCKED
            lappend capture_flops $flop
        }
    }
}
puts "place: [llength $capture_flops] capture flops beside their pins"
if {[llength $capture_flops] != 128} { error "place: expected 128 capture flops" }

# ======================================================================
# Spare cells
# ======================================================================
# Clusters for metal-only fixes, about 1% of each region's cells, on a
# grid over the east column (register file, table banks, evaluator and
# output merge) and the west strip. The regions run from the slices'
# outline to the core's edges; the clusters keep off the banks, the
# slices and every keep-out. FIRM from here on, gates and ties dont_touch.
set core     [$block getCoreArea]
set slice_x0 [lindex [lsort -integer [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtu_slice"} continue
    [$inst getBBox] xMin
}]] 0]
set slice_x1 [lindex [lsort -integer -decreasing [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dtu_slice"} continue
    [$inst getBBox] xMax
}]] 0]
insert_spare_clusters [list \
    [list column $slice_x1    [$core yMin] [$core xMax] [$core yMax]] \
    [list strip  [$core xMin] [$core yMin] $slice_x0    [$core yMax]]]

# ======================================================================
# Scan chains
# ======================================================================
# Five chains on clk_dsp and two on clk_reg, cut by height. The slices'
# chains are wired port to port in the RTL. No chain may end on the first
# stage of a sync_2ff (meta) or reset_sync (stages[0]).
set sync_first {{_sync\.meta(\[|\$|$)} {_sync\.stages\[0\]}}
stitch_scan_chains {clk_dsp {32 33 34 35 36} clk_reg {37 38}} [level_env TOP_CHAIN_LIMIT 512] $sync_first
global_placement -incremental -density $density -timing_driven -pad_left 1 -pad_right 1
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# ======================================================================
# Repair
# ======================================================================
estimate_parasitics -placement
repair_top_design -slew_margin 20 -cap_margin 20
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}
# Repair buffers on nets between the west strip and the column land over
# the slices first. Legalization may carry them up to a slice height to
# the nearest channel or row.
set displacement {3200 130}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_top_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement -max_displacement $displacement
write_db [file join [level_env LEVEL_DIR] 5_place_legal.odb]
