# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of dtu_top with its four slices
# ----------------------------------------------------------------------
# Run in sta, one mode and one corner a session:
#   sta -no_init -exit scripts/flat_timing.tcl  with FLAT_MODE (func, shift)
#   and FLAT_CORNER (slow, fast) set, from the project root.
# Reads the netlists and parasitics that the sign-off runs of both levels
# wrote under build/signoff, so the figures are those of the signed
# layouts. Exits 1 on negative setup or hold slack or on a netlist or
# parasitics file that is missing or does not annotate.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set signed [expr {[info exists ::env(FLAT_SIGNED)] ? $::env(FLAT_SIGNED) : "build/signoff"}]

# The flow and the sign-off use the platform's Liberty, whose delays and
# pin loads differ from the kit's own copy.
set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(FLAT_LIBRARY)]} { set kit $::env(FLAT_LIBRARY) }

# ======================================================================
# Libraries
# ======================================================================
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set spef_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_liberty $kit/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib

# ======================================================================
# Netlists and parasitics
# ======================================================================
foreach level {dtu_slice dtu_top} {
    set netlist $signed/$level/layout/final.v
    if {![file exists $netlist]} {
        puts "FLAT FAIL no netlist $netlist"
        exit 1
    }
    read_verilog $netlist
}
link_design dtu_top

# FLAT_TOP_SPEF and FLAT_SLICE_SPEF replace the sign-off's extraction,
# for analyses of modified parasitics.
set spef $signed/dtu_top/parasitics/$spef_corner($corner).spef
set slice_spef $signed/dtu_slice/parasitics/$spef_corner($corner).spef
if {[info exists ::env(FLAT_TOP_SPEF)]}   { set spef $::env(FLAT_TOP_SPEF) }
if {[info exists ::env(FLAT_SLICE_SPEF)]} { set slice_spef $::env(FLAT_SLICE_SPEF) }
foreach file [list $spef $slice_spef] {
    if {![file exists $file]} {
        puts "FLAT FAIL no parasitics $file"
        exit 1
    }
}
read_spef $spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $slice_spef
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FLAT FAIL unreadable parasitic annotation report"
    exit 1
}

# Spare cells and the idle revision ties drive no net, so their outputs
# have no parasitics. Every other driver without them fails the session.
set loose 0
set unloaded 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set pin [string trim $line]
    if {!$listing || $pin eq ""} { continue }
    if {[regexp {(^|/)(spare_[^/]+|u_register_file\.u_revision\.g_bit\\?\[\d\\?\]\.u_(high|low))/[A-Z_]+$} $pin]} {
        incr unloaded
    } else {
        incr loose
    }
}
if {$loose + $unloaded != $unannotated} {
    puts "FLAT FAIL unreadable list of unannotated drivers ($unannotated counted, [expr {$loose + $unloaded}] read)"
    exit 1
}
set unannotated $loose
if {$unannotated > 0 || $partial > 0} {
    puts "FLAT FAIL $unannotated drivers without parasitics, $partial partly annotated"
    exit 1
}

# ======================================================================
# Constraints
# ======================================================================
# Port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the slices are blocks. Left
# alone, the SDC's at_mean_arrival would average over every slice flop
# too and move each port's reference by about 0.6 ns.
proc flat_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set own {}
    dict for {pin corners} $pins {
        if {![string match u_slice* [sta::get_full_name $pin]]} { dict set own $pin $corners }
    }
    if {[dict size $own] == 0} { error "flat_mean_arrival: $name reaches no register of the top" }
    set sums {}
    dict for {pin corners} $own {
        dict for {scene time} $corners {
            set sum [expr {[dict exists $sums $scene] ? [dict get $sums $scene] : 0.0}]
            dict set sums $scene [expr {$sum + $time}]
        }
    }
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} { continue }
        set off 0
        dict for {scene time} [dict get $rising $name] {
            set mean [expr {[dict get $sums $scene] / [dict size $own]}]
            set off [expr {max($off, abs($time - $mean))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts [format "FLAT reference of %s: %s" $name $label]
    return [list -clock $name -reference_pin $pin]
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc_file  constraints/dtu_top/$mode.sdc
set sdc_input [open $sdc_file]
set sdc_text  [read $sdc_input]
close $sdc_input
if {[string first {[at_mean_arrival } $sdc_text] < 0} {
    puts "FLAT FAIL $sdc_file sets no port reference through at_mean_arrival"
    exit 1
}
uplevel #0 [string map {{[at_mean_arrival } {[flat_mean_arrival }} $sdc_text]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# A script that reports on its own sources this one with FLAT_SETUP_ONLY
if {[info exists ::env(FLAT_SETUP_ONLY)]} { return }

# ======================================================================
# Slack
# ======================================================================
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup %.3f ns hold %.3f ns" $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL negative slack"
    exit 1
}
puts "FLAT PASS"
