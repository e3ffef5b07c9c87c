# ----------------------------------------------------------------------
# floorplan.tcl
# Slice die, rows, frame buffer banks and pins
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl

read_db [file join [level_env LEVEL_DIR] 1_synth.odb]
read_level_liberty
read_level_sdc
set_level_rc

# ======================================================================
# Netlist clean-up
# ======================================================================
# ABC's buffers are dropped here, so that placement buffers by distance.
remove_buffers
report_level_cells synthesized

# ======================================================================
# Die and core
# ======================================================================
# The core is sized in the implementation notes for 56% utilization after
# placement. It is snapped to the 0.48 x 3.78 um site.
set site_width  0.48
set row_height  3.78
set core_width  [expr {round([level_env SLICE_CORE_WIDTH] / $site_width) * $site_width}]
set core_height [expr {round([level_env SLICE_CORE_HEIGHT] / $row_height) * $row_height}]
set margin_x    [expr {10 * $site_width}]
set margin_y    [expr {2 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_level_tracks
set_level_routing Metal5

# ======================================================================
# Frame buffer banks
# ======================================================================
# Both banks sit side by side at R0 against the north edge of the core,
# centred in the strip. At R0 every signal pin is on the bottom edge, so
# the pins face south into the writer and capture logic. Bank 0 (lower
# subchannels) is the west one, by name order.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} { error "floorplan: expected two frame buffer banks, found [llength $banks]" }

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set core_top    [expr {$margin_y + $core_height}]
set bank_y      [expr {$core_top - $bank_height}]

# The banks stand 9.6 um apart, because their wells and buried layers
# need 3.2 um of clearance (NBL.c, NBL.d, NW.b1) and the gap is kept
# free of rows by the halo anyway.
set bank_gap 9.6
set pair_x   [expr {$margin_x + round(($core_width - 2 * $bank_width - $bank_gap) / 2 / $site_width) * $site_width}]
set x $pair_x
foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) R0" [$bank getName] $x $bank_y]
    set pair_end [expr {$x + $bank_width}]
    set x [expr {ceil(($pair_end + $bank_gap) / $site_width) * $site_width}]
}

# ======================================================================
# Halos and keep-outs
# ======================================================================
# Rows stop 9.6 um beside the banks and 7.56 um under them. The strip
# under the pins carries the pins' escapes on Metal2 and Metal3.
set halo_x 9.6
set halo_y 7.56
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Under the pin edge the placer may fill only half of a 22.68 um band,
# so the capture and write registers find room right at the pins.
set band_bottom [expr {$bank_y - $halo_y - 22.68}]
create_blockage -region [list [expr {$pair_x - $halo_x}] $band_bottom \
    [expr {$pair_end + $halo_x}] [expr {$bank_y - $halo_y}]] -max_density 50

# ======================================================================
# Pins
# ======================================================================
source $::env(SLICE_FLOW)/pins.tcl

# ======================================================================
# Scan replacement
# ======================================================================
source $::env(FLOW_COMMON)/scan.tcl
scan_replace_level scan_en
report_level_cells "scan netlist"

save_level 2_floorplan
