# ----------------------------------------------------------------------
# views.tcl
# Top LEF and Liberty of one corner for hand-off
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl

set corner [level_env VIEW_CORNER slow]
set dir    [level_env LEVEL_DIR]
set output [level_env VIEW_DIR]
set ::clock_tree_built 1

# Only this corner is loaded. With both, every view gets the slow
# corner's clock to output, which hides hold misses at the chip level.
read_db [file join $dir 9_final.odb]
read_level_liberty [list $corner]

# ======================================================================
# Timing model
# ======================================================================
# The view leaves out set_driving_cell. write_timing_model would count
# the clock port's driver into every arc.
set source [open [level_env LEVEL_SDC]]
set lines [split [read $source] "\n"]
close $source
set sdc [file join $output view_$corner.sdc]
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $target
read_sdc $sdc
read_spef [file join $dir 9_final_$corner.spef]

write_timing_model -library_name dtu_top_$corner -cell_name dtu_top \
    [file join $output dtu_top_$corner.lib]
report_clock_latency -clocks [get_clocks {clk_dsp clk_reg}] -digits 3

# ======================================================================
# Abstract
# ======================================================================
# The rail ends on the west and east edges are supply pin shapes in the
# database, but the block is fed only at the ends of its TopMetal2
# straps. They are dropped in this session only, so the abstract offers
# TopMetal2 alone and the rails fall under the obstructions.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} { odb::dbBox_destroy $box }
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers [file join $output dtu_top.lef]
}
