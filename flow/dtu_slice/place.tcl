# ----------------------------------------------------------------------
# place.tcl
# Slice placement, scan stitching and repair
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl

# ======================================================================
# Mirroring and reports
# ======================================================================
# optimize_mirroring visits nets of equal length in the order of their
# addresses in memory, so after placement and repair in one session its
# result follows the session's history (run record Top Global Route
# Repeatability). It runs in a session of its own (PLACE_STEP=mirror) on
# the database as read, where its result repeats.
if {[level_env PLACE_STEP place] eq "mirror"} {
    load_level 4_place_legal
    set_level_dont_use
    set_level_routing Metal5
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_level_cells placed
    check_spares
    report_spare_utilization
    report_level_timing "detailed placement" 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    save_level 4_place
    exit
}

load_level 3_pdn
set_level_dont_use
set_level_routing Metal5

# ======================================================================
# Global placement
# ======================================================================
global_placement -density [level_env SLICE_PLACE_DENSITY 0.60] \
    -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_level_timing "global placement" 3

# ======================================================================
# Capture registers
# ======================================================================
# Each DOUT capture flop goes to the row under its own pin and stays there
# while the rest settles around it. Left to the placer, they gathered in
# the middle of the pin field, and the outer pins drove up to 250 um of
# wire, over the 64 fF that the SRAM's delay tables cover.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set core_y     [[$block getCoreArea] yMin]
set capture_flops {}
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} { continue }
    set capture_top [expr {[[$bank getBBox] yMin] - round(7.56 * $dbu)}]
    set capture_y   [expr {$core_y + (($capture_top - $core_y) / $row_height - 1) * $row_height}]
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin_box [$iterm getBBox]
        set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {$flop eq $bank || ![[$flop getMaster] isSequential]} { continue }
            $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $capture_y
            $flop setPlacementStatus FIRM
            lappend capture_flops $flop
        }
    }
}
puts "place: [llength $capture_flops] capture flops under their pins"
if {[llength $capture_flops] != 128} { error "place: expected 128 capture flops" }

# ======================================================================
# Spare cells
# ======================================================================
# Clusters for metal-only fixes, about 1% of each region's cells, on a
# grid over three regions: filter bank and FFT west of the banks, the
# rows under the banks, and interpolator, rotator and control east of
# them. The regions follow the banks' outline
# with its halo and the core; the clusters keep off the banks, their halos
# and the band under the pins. They are FIRM from here on, and the gates
# and ties dont_touch, so the incremental placement and every repair work
# around them.
set core      [$block getCoreArea]
set bank_x0   [lindex [lsort -integer [lmap bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    expr {[[$bank getBBox] xMin] - ([$bank getHalo] ne "NULL" ? [[$bank getHalo] xMin] : 0)}
}]] 0]
set bank_x1   [lindex [lsort -integer -decreasing [lmap bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    expr {[[$bank getBBox] xMax] + ([$bank getHalo] ne "NULL" ? [[$bank getHalo] xMax] : 0)}
}]] 0]
insert_spare_clusters [list \
    [list west   [$core xMin] [$core yMin] $bank_x0     [$core yMax]] \
    [list middle $bank_x0     [$core yMin] $bank_x1     [$core yMax]] \
    [list east   $bank_x1     [$core yMin] [$core xMax] [$core yMax]]]

# ======================================================================
# Scan chains
# ======================================================================
# Eight chains on clk_dsp, cut by height so each starts and ends next to
# its own pins on the west edge. No chain may end on the first stage of a
# sync_2ff (meta) or reset_sync (stages[0]).
set sync_first {{(^|\.)meta(\[|\$|$)} {sync[^.]*\.stages\[0\]}}
stitch_scan_chains {clk_dsp {0 1 2 3 4 5 6 7}} 512 $sync_first
global_placement -incremental -density [level_env SLICE_PLACE_DENSITY 0.60] \
    -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}

# ======================================================================
# Repair
# ======================================================================
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp -max_utilization 80
detailed_placement
check_placement -verbose
save_level 4_place_legal
