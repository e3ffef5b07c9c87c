# ----------------------------------------------------------------------
# power_estimate.tcl
# Workload power of one stage database, typical corner
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl

set level      $::env(POWER_LEVEL)
set stage      $::env(POWER_STAGE)
set out_dir    $::env(POWER_OUT)
set parasitics $::env(POWER_PARASITICS)

# ======================================================================
# Design
# ======================================================================
read_level_liberty {typ}
read_db $::env(POWER_DB)

# Clocks are ideal until the tree is built. A propagated clock on the
# unbuffered placement net would give every flop the slew of one driver
# across thousands of sinks.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
read_sdc $::env(LEVEL_SDC)

# ======================================================================
# Parasitics
# ======================================================================
switch $parasitics {
    spef {
        read_spef $::env(POWER_SPEF)
    }
    placement {
        set_level_rc {typ}
        estimate_parasitics -placement
    }
    default { error "unknown parasitics source $parasitics" }
}

# ======================================================================
# Activity
# ======================================================================
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Pins of leaf cells that the SAIF file did not reach
set pins_total 0
set unannotated [open $out_dir/unannotated.txt w]
foreach inst [get_cells -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        incr pins_total
        # Pins of the clock network take the clock's activity, whatever
        # the file says.
        if {[lindex [get_property $pin activity] 2] ni {saif clock}} {
            puts $unannotated [get_full_name $pin]
        }
    }
}
close $unannotated
set pins_missing [exec wc -l < $out_dir/unannotated.txt]
set annotation [open $out_dir/annotation.txt w]
puts $annotation "annotated [expr {$pins_total - $pins_missing}] of $pins_total pins"
close $annotation

# ======================================================================
# Reports
# ======================================================================
report_power -digits 4 > $out_dir/power.rpt
report_power -digits 6 -format json > $out_dir/power.json

set table [open $out_dir/instances.csv w]
puts $table "instance,cell,internal,switching,leakage,total"
foreach inst [get_cells -hierarchical *] {
    set powers [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$powers] ,]
}
close $table
puts "POWER level $level stage $stage parasitics $parasitics"
