# ----------------------------------------------------------------------
# pdn.tcl
# Top supply grid, slice joins and bank straps
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl

load_level 3_pins

# ======================================================================
# Global connections
# ======================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================
# Metal1 rails under the top's rows, TopMetal1 pairs over them and the
# horizontal TopMetal2 straps across the whole die. The straps end on
# the west and east edges, where the chip's core ring feeds them.
# A TopMetal1 pair is 14 um wide between centres, so one fits in the
# west strip beside the slices.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 10.0 -pitch 50.4 -offset 3.0
# Straps of 12 um at 150 um, VDD and VSS 63 um apart: wide lines keep
# far more than the 5 um that the TopMetal2 rule asks beside them.
add_pdn_stripe -grid top -layer TopMetal2 -width 12.0 -spacing 63.0 -pitch 150.0 -offset 40.0 \
    -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ======================================================================
# Slices
# ======================================================================
# Each slice has its supply pins on TopMetal1 and is joined where the
# straps cross them.
define_pdn_grid -macro -name slices -cells dtu_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# ======================================================================
# Table banks
# ======================================================================
# The banks stand upright (R90 and R270), so their VDD!, VDDARRAY! and
# VSS! pins run east-west on Metal4 under the TopMetal1 pairs, which
# join them through stacked vias. The floorplan sets each bank so that a
# VDD line crosses its short VDD! pins next to the pin edge.
define_pdn_grid -macro -name banks -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# pdngen draws the core grid's TopMetal1 pairs across the slices too,
# where they would meet the slices' own TopMetal1 pins, and leaves stubs
# in the channels that it then joins with narrow TopMetal2 straps. A
# TopMetal1 obstruction over the whole slice stack, channels included,
# keeps them out while the grid is built.
set block [ord::get_db_block]
set stack {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dtu_slice"} { lappend stack [$inst getBBox] }
}
set stack_west [tcl::mathfunc::min {*}[lmap box $stack { $box xMin }]]
set stack_east [tcl::mathfunc::max {*}[lmap box $stack { $box xMax }]]
set die [$block getDieArea]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    $stack_west [$die yMin] $stack_east [$die yMax]]
pdngen
odb::dbObstruction_destroy $keepout
check_power_grid -net VDD
check_power_grid -net VSS

save_level 4_pdn
write_def [file join [level_env LEVEL_DIR] 4_pdn.def]
