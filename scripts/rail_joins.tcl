# ----------------------------------------------------------------------
# rail_joins.tcl
# Supply shapes and unjoined Metal1 rail ends
# ----------------------------------------------------------------------
# Run in openroad with RAIL_DB naming a final database. RAIL_REACH (um,
# default 100) is how far from the west edge a rail's first Via1 stack
# may lie before the rail is listed. This is a report and judges nothing.

if {![info exists ::env(RAIL_DB)] || ![file exists $::env(RAIL_DB)]} {
    puts "ERROR rail_joins: RAIL_DB is not set or does not exist"
    exit 1
}
set reach [expr {[info exists ::env(RAIL_REACH)] ? $::env(RAIL_REACH) : 100.0}]

read_db $::env(RAIL_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west  [[$block getDieArea] xMin]

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# ======================================================================
# Shapes by net
# ======================================================================
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ERROR rail_joins: no net $name"
        exit 1
    }
    set counts [dict create]
    set rails  [dict create]
    set joins  [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set kind [$via getName]
                if {[string match via1_2_* $kind]} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend joins $y [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } else {
                set kind [[$box getTechLayer] getName]
                if {$kind eq "Metal1" && [$box getDX] > [$box getDY]} {
                    dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
                }
            }
            dict incr counts $kind
        }
    }
    foreach kind [lsort [dict keys $counts]] {
        puts [format "%-4s %-40s %6d" $name $kind [dict get $counts $kind]]
    }

    # Rails from the west edge without a nearby join
    set listed 0
    foreach y [lsort -integer [dict keys $rails]] {
        foreach span [dict get $rails $y] {
            lassign $span x0 x1
            if {$x0 > $west} continue
            set first ""
            if {[dict exists $joins $y]} {
                foreach x [lsort -integer [dict get $joins $y]] {
                    if {$x >= $x0 && $x <= $x1} { set first $x; break }
                }
            }
            if {$first eq "" || $first - $x0 > $reach * $dbu} {
                set shown [expr {$first eq "" ? "none" : [um $first]}]
                puts [format "%-4s rail y %8s   Metal1 %8s to %8s   first Via1 stack at x %s" \
                    $name [um $y] [um $x0] [um $x1] $shown]
                incr listed
            }
        }
    }
    puts [format "%-4s %d rails start at the west edge with no Via1 stack within %s um" $name $listed $reach]
}
