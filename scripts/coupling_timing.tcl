# ----------------------------------------------------------------------
# coupling_timing.tcl
# Timing of one level with a given extraction
# ----------------------------------------------------------------------
# Run in sta from the project root, one case a session, with the
# COUPLING_ variables that the Makefile's coupling-timing target sets.
# The flat case takes its setup from flat_timing.tcl.

set scope  $::env(COUPLING_LEVEL)
set check  $::env(COUPLING_CHECK)
set mode   $::env(COUPLING_MODE)
set spef   $::env(COUPLING_SPEF)
set report $::env(COUPLING_REPORT)

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set signed  [setting COUPLING_SIGNED build/signoff]
set library [setting COUPLING_LIBRARY build/platform/ihp-sg13g2/lib]

array set corner_of {setup slow hold fast}
array set side_of   {setup max hold min}
set corner $corner_of($check)
set side   $side_of($check)

# ======================================================================
# Design
# ======================================================================
if {$scope eq "flat"} {
    set ::env(FLAT_MODE)        $mode
    set ::env(FLAT_CORNER)      $corner
    set ::env(FLAT_SIGNED)      $signed
    set ::env(FLAT_LIBRARY)     $library
    set ::env(FLAT_TOP_SPEF)    $spef
    set ::env(FLAT_SLICE_SPEF)  $::env(COUPLING_SLICE_SPEF)
    set ::env(FLAT_SETUP_ONLY)  1
    source scripts/flat_timing.tcl
} else {
    array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
    array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
    read_liberty $library/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty $library/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib
    if {$scope eq "dtu_top"} {
        array set view_name {slow COUPLING_SLICE_LIB_SLOW fast COUPLING_SLICE_LIB_FAST}
        read_liberty [setting $view_name($corner) build/dtu_slice/dtu_slice_$corner.lib]
    }

    foreach file [list $signed/$scope/layout/final.v $spef] {
        if {![file exists $file]} {
            puts "COUPLING FAIL no file $file"
            exit 1
        }
    }
    read_verilog $signed/$scope/layout/final.v
    link_design $scope
    read_spef $spef

    # Drivers without parasitics
    # Spare cells, the idle revision ties, the status outputs of the
    # slices that the top leaves open and the slice's unread scan_mode
    # port drive no load, so only they may be left unannotated.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "COUPLING FAIL unreadable parasitic annotation report"
        exit 1
    }
    set idle 0
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
        if {[regexp {^Found} $line]} { set listing 0; continue }
        set name [string trim $line]
        if {!$listing || $name eq ""} { continue }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
            if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
                incr idle
            }
            continue
        }

        # An input port that nothing inside reads (the slice's scan_mode)
        if {[get_ports -quiet $name] eq ""} { continue }
        set net [get_nets -quiet $name]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
            incr idle
        }
    }
    puts "COUPLING $unannotated unannotated drivers, $idle of them without load"
    if {$unannotated != $idle || $partial > 0} {
        puts $annotation
        puts "COUPLING FAIL [expr {$unannotated - $idle}] loaded drivers without parasitics, $partial partly annotated"
        exit 1
    }

    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    source constraints/$scope/$mode.sdc
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Analysis settings of the sign-off
# ======================================================================
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ======================================================================
# Slack
# ======================================================================
set worst [sta::worst_slack_cmd $side]
set ends  [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]
set violating 0
foreach end $ends {
    if {[$end slack] < 0} { incr violating }
}
puts [format "COUPLING %s %s %s %s worst %.3f ns violating %d" \
          $scope $check $mode [file tail $spef] [expr {$worst * 1e9}] $violating]

# Worst paths, one an endpoint
# Path ends of one search are freed by the next, so only names are kept.
set worst_ends {}
puts "COUPLING worst endpoints"
foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    set endpoint [get_full_name [$end pin]]
    lappend worst_ends $endpoint
    puts [format "  %8.3f ns  %s <- %s" [expr {[$end slack] * 1e9}] \
              $endpoint [get_full_name [get_property $end startpoint]]]
}
close [open $report.rpt w]
foreach endpoint $worst_ends {
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} { set target [get_ports $endpoint] }
    report_checks -path_delay $side -to $target -format full_clock_expanded \
        -fields {cap slew fanout net} -digits 3 >> $report.rpt
}

# Paths to endpoints named in COUPLING_ENDPOINTS, one a line, to compare
# them between extractions
if {[setting COUPLING_ENDPOINTS ""] ne ""} {
    set input [open $::env(COUPLING_ENDPOINTS)]
    close [open $report.given.rpt w]
    foreach endpoint [split [string trim [read $input]] "\n"] {
        set target [get_pins -quiet $endpoint]
        if {$target eq ""} { set target [get_ports $endpoint] }
        report_checks -path_delay $side -to $target -format full_clock_expanded \
            -fields {cap slew fanout net} -digits 3 >> $report.given.rpt
    }
    close $input
}

# Nets of the worst paths, by the SPEF that holds them
# They are read from the report, because walking the pins of a path
# crashes sta 3.1 on the flat block.
set input [open $report.rpt]
set listed {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} { dict set listed $name 1 }
}
close $input
if {[dict size $listed] == 0} {
    puts "COUPLING FAIL no net read from $report.rpt"
    exit 1
}
set output [open $report.nets w]
foreach name [dict keys $listed] {
    if {$scope eq "flat" && [regexp {^(u_slice\d)/(.*)$} $name -> slice local]} {
        puts $output "dtu_slice $local $slice"
    } elseif {$scope eq "flat"} {
        puts $output "dtu_top $name"
    } else {
        puts $output "$scope $name"
    }
}
close $output
puts "COUPLING DONE"
