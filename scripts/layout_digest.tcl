# ----------------------------------------------------------------------
# layout_digest.tcl
# Placement, connectivity and route guides of a database as text
# ----------------------------------------------------------------------
# Run from the project root, one database a session:
#   DIGEST_ODB=build/dtu_top/7_grt.odb DIGEST_OUT=build/7_grt.digest \
#       openroad -no_init -no_splash -threads 1 -exit scripts/layout_digest.tcl
# Two digests are compared by scripts/layout_compare.py. The bytes of two
# odb files can differ where their content does not, so the databases
# themselves are never compared.

foreach name {DIGEST_ODB DIGEST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "layout_digest: $name is not set"
        exit 1
    }
}
if {![file readable $::env(DIGEST_ODB)]} {
    puts stderr "layout_digest: cannot read $::env(DIGEST_ODB)"
    exit 1
}
read_db $::env(DIGEST_ODB)
set block [ord::get_db_block]

# ======================================================================
# Instances
# ======================================================================
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list inst [$inst getName] [[$inst getMaster] getName] $x $y \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# ======================================================================
# Nets and route guides
# ======================================================================
foreach net [$block getNets] {
    set name [$net getName]
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms "port/[$bterm getName]"
    }
    lappend lines [list net $name [$net getSigType] {*}[lsort $terms]]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend lines [list guide $name [[$guide getLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ======================================================================
# Output
# ======================================================================
# Names may hold brackets and backslashes, so every line is written as a
# Tcl list and read back as one by the comparison.
set out [open $::env(DIGEST_OUT) w]
puts $out [list digest [file tail $::env(DIGEST_ODB)] [$block getName]]
foreach line [lsort $lines] {
    puts $out $line
}
close $out
set counts {}
foreach section {inst net guide} {
    lappend counts "[llength [lsearch -all -index 0 $lines $section]] $section"
}
puts "layout_digest: [join $counts {, }] written to $::env(DIGEST_OUT)"
