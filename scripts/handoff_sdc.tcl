# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one level and mode, resolved for hand-off
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl

set database [level_env HANDOFF_DATABASE]
set sdc_file [level_env HANDOFF_SDC]
set output   [level_env HANDOFF_OUTPUT]
set mode     [file rootname [file tail $sdc_file]]

# ======================================================================
# Design
# ======================================================================
# Both corners are loaded, so the port reference is the register that
# lies nearest the mean clock arrival at the slow and the fast corner.
read_db $database.odb
read_level_liberty {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner ${database}_$corner.spef
}

# ======================================================================
# Constraints as the project reads them
# ======================================================================
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file

# Distance of each chosen reference from its clock's mean
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {slow fast} {
        set offset [expr {([dict get $rising $clock $corner] - [dict get $means $corner]) * 1e9}]
        puts [format "reference %s %s: %s, %+.3f ns from the mean" $clock $corner $label $offset]
    }
}

# ======================================================================
# Resolved SDC
# ======================================================================
# The title line names the source file and the run, because the written
# file no longer sources anything and an integrator sees only this.
set written $output.tmp
write_sdc -no_timestamp $written
set input [open $written]
set body [read $input]
close $input
file delete $written

set run    [level_env HANDOFF_RUN]
set commit [level_env HANDOFF_COMMIT]
if {$run eq "" || $commit eq ""} { error "handoff_sdc: HANDOFF_RUN and HANDOFF_COMMIT must be set" }
set target [open $output w]
puts $target [format "# %s, %s mode: %s at commit %s, resolved on %s.odb of run %s" \
    [[ord::get_db_block] getName] $mode [level_env HANDOFF_SDC_NAME $sdc_file] $commit \
    [level_env HANDOFF_DATABASE_NAME $database] $run]
puts $target "# Written by scripts/handoff_sdc.tcl. Port budgets count from the named register clock pins."
puts -nonewline $target $body
close $target
puts "handoff_sdc: wrote $output"
