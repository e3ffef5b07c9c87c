# ----------------------------------------------------------------------
# handoff_check.tcl
# Timing of one hand-off case in plain OpenSTA
# ----------------------------------------------------------------------
# Run in sta by scripts/handoff_check.py, one level, mode and corner a
# session.

set handoff $::env(HANDOFF_DIR)
set library $::env(HANDOFF_LIBERTY)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set label   "$level $mode $corner"
set failed  0

proc fail {message} {
    global label failed
    puts "FAIL $label: $message"
    set failed 1
}

proc view {path} {
    global handoff
    set file [file join $handoff $path]
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing view $path"
        exit 1
    }
    return $file
}

# Runs a reading command and fails on every warning or error it prints
proc read_clean {what script} {
    sta::redirect_string_begin
    set status [catch { uplevel #0 $script } message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    foreach line [split $output "\n"] {
        if {[regexp -nocase {^\[?(warning|error)\y} $line]} { fail "$what: $line" }
    }
    if {$status} { fail "$what: $message" }
}

# ======================================================================
# Libraries
# ======================================================================
array set cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
foreach file [list $library/sg13g2_stdcell_$cell_corner($corner).lib \
                   $library/RM_IHPSG13_1P_512x64_c2_bm_bist_$macro_corner($corner).lib] {
    if {![file isfile $file]} {
        fail "missing Liberty $file"
        exit 1
    }
    read_liberty $file
}
if {$level eq "dtu_top"} {
    read_clean "slice model" [list read_liberty [view lib/dtu_slice_$corner.lib]]
}

# ======================================================================
# Netlist and parasitics
# ======================================================================
read_clean netlist [list read_verilog [view netlist/$level.v]]
read_clean link [list link_design $level]
read_clean parasitics [list read_spef [view spef/${level}_$corner.spef]]

# A driver whose net has no load has no wire and no SPEF entry (the
# status outputs of slices 1 to 3). Such drivers are counted and listed,
# and only drivers with a load fail.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
          $annotation -> unannotated listed partial]} {
    puts $annotation
    fail "unreadable parasitic annotation report"
} else {
    set dangling {}
    set missing {}
    foreach name [split [string trim $listed] "\n"] {
        set name [string trim $name]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            lappend missing $name
        } elseif {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
                  + [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] == 0} {
            lappend dangling $name
        } else {
            lappend missing $name
        }
    }
    if {[llength $dangling] + [llength $missing] != $unannotated} {
        fail "the annotation report lists [expr {[llength $dangling] + [llength $missing]}] of $unannotated drivers"
    }
    puts [format "HANDOFF %s parasitics: %d drivers without a load left unannotated" $label [llength $dangling]]
    if {[llength $missing] > 0 || $partial > 0} {
        puts $annotation
        fail "[llength $missing] drivers with a load have no parasitics, $partial partly annotated"
    }
}

# ======================================================================
# Constraints
# ======================================================================
read_clean constraints [list read_sdc [view sdc/${level}_$mode.sdc]]
if {[llength [all_clocks]] == 0} { fail "the SDC defines no clock" }

# ======================================================================
# Top models
# ======================================================================
# The top's Liberty model and abstract must offer exactly the netlist's
# ports, and the abstract its supplies on TopMetal2. The model lists VDD
# and VSS as plain inputs, as write_timing_model writes them.
if {$level eq "dtu_top"} {
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    read_clean "top model" [list read_liberty [view lib/dtu_top_$corner.lib]]
    set pins {}
    foreach pin [get_lib_pins -quiet dtu_top_$corner/dtu_top/*] {
        if {![$pin is_bus] && [get_name $pin] ni {VDD VSS}} { lappend pins [get_name $pin] }
    }
    if {[lsort $pins] ne $ports} { fail "the pins of lib/dtu_top_$corner.lib differ from the netlist's ports" }

    set signals {}
    set supplies {}
    set input [open [view lef/dtu_top.lef]]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set use ""
            set layers {}
        } elseif {[regexp {^    USE (\w+)} $line -> use]} {
        } elseif {[regexp {^      LAYER (\S+)} $line -> layer]} {
            lappend layers $layer
        } elseif {[regexp {^  END (\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
            if {$use eq "SIGNAL"} {
                lappend signals $pin
            } else {
                lappend supplies [list $pin $use [lsort -unique $layers]]
            }
        }
    }
    close $input
    if {[lsort $signals] ne $ports} { fail "the signal pins of lef/dtu_top.lef differ from the netlist's ports" }
    if {[lsort $supplies] ne {{VDD POWER TopMetal2} {VSS GROUND TopMetal2}}} {
        fail "the supply pins of lef/dtu_top.lef are not VDD and VSS on TopMetal2 alone: $supplies"
    }
}

# ======================================================================
# Slack
# ======================================================================
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "HANDOFF %s setup %.3f ns hold %.3f ns" $label $setup $hold]
if {$setup < 0 || $hold < 0} { fail "negative slack" }

if {$failed} { exit 1 }
puts "HANDOFF $label pass"
