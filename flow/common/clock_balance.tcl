# ----------------------------------------------------------------------
# clock_balance.tcl
# Register clock arrivals and tree balance on extracted parasitics
# ----------------------------------------------------------------------

# Latest rising clock arrival at a pin in one scene, in ns
proc clock_arrival_at {pin scene} {
    set vertex  [lindex [$pin vertices] 0]
    set arrival ""
    set paths   [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_scene clock]} { continue }
        if {$path_scene ne $scene} { continue }
        set time [expr {[$path arrival] * 1e9}]
        if {$arrival eq "" || $time > $arrival} { set arrival $time }
    }
    $paths finish
    if {$arrival eq ""} { error "clock_arrival_at: no propagated clock at [get_full_name $pin] in $scene" }
    return $arrival
}

# Clock pins of the level's own clk_dsp registers (banks and slices left out)
proc dsp_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sg13g2_* $cell]} { continue }
        set clocks {}
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
        if {$clocks ne "clk_dsp"} { continue }
        lappend pins $pin
    }
    return $pins
}

proc remove_buffer_stage {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# ======================================================================
# Balance on the extracted layout
# ======================================================================
# Input pin of a clock tree cell, or "" for registers, banks and slices
proc clock_cell_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} { return [$inst findITerm CLK] }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} { return [$inst findITerm A] }
    return ""
}

# Clock cell inputs from the root down to a register's clock pin
proc clock_ancestors {iterm} {
    upvar #0 clock_ancestor_cache cache
    set net [$iterm getNet]
    set key [$net getName]
    if {[info exists cache($key)]} { return $cache($key) }
    set driver [$net getFirstOutput]
    set chain {}
    if {$driver ne "NULL"} {
        set input [clock_cell_input [$driver getInst]]
        if {$input ne ""} {
            set name "[[$driver getInst] getName]/[[$input getMTerm] getName]"
            set chain [concat [clock_ancestors $input] [list $name]]
        }
    }
    set cache($key) $chain
    return $chain
}

# Clock delay from the input of the first chain cell to the pin behind it
proc clock_chain_delay {first pin scene} {
    sta::worst_slack_cmd max
    return [expr {[clock_arrival_at [sta::find_pin $pin] $scene] - [clock_arrival_at [sta::find_pin $first/A] $scene]}]
}

# Location in um for a cell beside an instance. The tree builder leaves
# its buffers unlegalized, some outside the core, where insert_buffer
# stops (RSZ-0086), so the point is kept inside the core.
proc clock_cell_location {inst} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A chain of delay cells in front of one clock cell input, or in front of
# register clock pins on one net, grown from the largest cell down until
# it matches the wanted delay at the slow corner
proc insert_clock_chain {pin wanted {others {}}} {
    upvar #0 clock_balance_count count
    set cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_1 0.07}
    set tolerance 0.02
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set location [clock_cell_location [[sta::sta_to_db_pin [sta::find_pin $pin]] getInst]]
    set first ""
    set realized 0.0
    foreach {cell estimate} $cells {
        while {$wanted - $realized > $estimate - $tolerance} {
            set loads [list [sta::find_pin $pin]]
            foreach other $others { lappend loads [sta::find_pin $other] }
            insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name clock_balance_ -net_name clock_balance_out_
            set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
            $net setSigType CLOCK
            set name [[[$net getFirstOutput] getInst] getName]
            incr count
            if {$first eq ""} { set first $name }
            set delay [clock_chain_delay $first $pin slow]
            if {$delay > $wanted + $tolerance} {
                remove_buffer_stage $name
                incr count -1
                if {$first eq $name} { set first "" }
                break
            }
            set realized $delay
        }
    }
    if {$first eq ""} { return {0.0 0.0} }
    return [list $realized [clock_chain_delay $first $pin fast]]
}

# Early branches of the level's clk_dsp tree are delayed, from the root
# down, so that every register lies within the window below the latest
# one at the slow corner, lifted where another level's registers end
# later. A branch is centred in the window where its own spread allows, and
# otherwise brought up to just below the latest register, and its
# sub-branches follow. Figures are in ns.
proc balance_registers {window margin {lift 0.0}} {
    global clock_ancestor_cache clock_balance_count clock_tree clock_times clock_offset clock_ungated clock_gated
    array unset clock_ancestor_cache
    set clock_balance_count 0
    sta::worst_slack_cmd max
    set clock_tree [dict create]
    set clock_times [dict create]
    set clock_ungated [dict create]
    set clock_gated [dict create]
    set block [ord::get_db_block]
    foreach pin [dsp_register_pins] {
        set name [get_full_name $pin]
        dict set clock_times $name [list [clock_arrival_at $pin slow] [clock_arrival_at $pin fast]]
        set chain [clock_ancestors [sta::sta_to_db_pin $pin]]

        # Cells up to and including the first clock gate run ungated
        foreach node $chain {
            dict set clock_ungated $node 1
            set inst [$block findInst [join [lrange [split $node /] 0 end-1] /]]
            if {$inst ne "NULL" && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
                dict set clock_gated $name 1
                break
            }
        }

        set parent ""
        foreach node $chain {
            if {![dict exists $clock_tree $node]} { dict set clock_tree $node {children {} registers {} direct {}} }
            if {$parent ne "" && $node ni [dict get $clock_tree $parent children]} {
                dict with clock_tree $parent { lappend children $node }
            }
            dict with clock_tree $node { lappend registers $name }
            set parent $node
        }
        if {$parent ne ""} { dict with clock_tree $parent { lappend direct $name } }
    }
    set latest [expr {[tcl::mathfunc::max {*}[lmap times [dict values $clock_times] {lindex $times 0}]] + max($lift, 0.0)}]
    set inner {}
    dict for {node info} $clock_tree {
        foreach child [dict get $info children] { dict set inner $child 1 }
    }
    set roots [lmap node [dict keys $clock_tree] {expr {[dict exists $inner $node] ? [continue] : $node}}]
    puts "clock: [dict size $clock_tree] clock cells above [dict size $clock_times] registers, roots [join $roots {, }]"
    puts [format "clock: window below %.3f ns, lifted %.3f ns" $latest [expr {max($lift, 0.0)}]]
    set clock_offset [dict create]
    foreach root $roots { balance_clock_branch $root {0.0 0.0} $latest $window $margin }

    # Expected latency once balanced
    foreach scene {slow fast} index {0 1} {
        set times {}
        dict for {name pair} $clock_times {
            set offset [expr {[dict exists $clock_offset $name] ? [lindex [dict get $clock_offset $name] $index] : 0.0}]
            lappend times [expr {[lindex $pair $index] + $offset}]
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock: balanced %s, registers %.3f to %.3f ns, spread %.3f ns" $scene $low $high [expr {$high - $low}]]
    }
    puts "clock: $clock_balance_count balance cells"
    return $clock_balance_count
}

proc balance_clock_branch {node offset latest window margin} {
    global clock_tree clock_times clock_offset clock_ungated clock_gated
    set registers [dict get $clock_tree $node registers]
    set times [lmap name $registers {expr {[lindex [dict get $clock_times $name] 0] + [lindex $offset 0]}}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $latest - $window} { return }
    set wanted [expr {min($latest - $margin - $high, $latest - $window / 2.0 - ($low + $high) / 2.0)}]

    # A chain in front of a clock gate runs on every edge, and one below it
    # only while the gate is enabled. Where every register of an ungated
    # branch sits behind a gate, the branches and registers below the
    # gates are delayed instead.
    if {[dict exists $clock_ungated $node]} {
        set gated 0
        foreach name $registers { if {[dict exists $clock_gated $name]} { incr gated } }
        if {$gated == [llength $registers]} { set wanted 0.0 }
    }

    if {$wanted >= 0.05} {
        lassign [insert_clock_chain $node $wanted] slow fast
        if {$slow > 0.0} {
            set offset [list [expr {[lindex $offset 0] + $slow}] [expr {[lindex $offset 1] + $fast}]]
            foreach name $registers { dict set clock_offset $name $offset }
            puts [format "clock: %-60s %4d registers %.3f to %.3f ns, delayed %.3f ns (fast %.3f ns)" \
                $node [llength $registers] $low $high $slow $fast]
        }
    }
    foreach child [dict get $clock_tree $node children] {
        balance_clock_branch $child $offset $latest $window $margin
    }

    # Registers on this cell's own net, beside its child cells, that are
    # still early get a chain in front of their clock pins
    set direct [dict get $clock_tree $node direct]
    if {[llength $direct] == 0 || [llength $direct] == [llength $registers]} { return }
    set times [lmap name $direct {expr {[lindex [dict get $clock_times $name] 0] + [lindex $offset 0]}}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $latest - $window} { return }
    set wanted [expr {min($latest - $margin - $high, $latest - $window / 2.0 - ($low + $high) / 2.0)}]
    if {$wanted < 0.05} { return }

    # A buffer drives the registers, so that the delay cells' slow edges
    # stay off the clock pins
    upvar #0 clock_balance_count count
    set pin [lindex $direct 0]
    set loads {}
    foreach name $direct { lappend loads [sta::find_pin $name] }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [clock_cell_location [[sta::sta_to_db_pin [sta::find_pin $pin]] getInst]] \
        -buffer_name clock_balance_ -net_name clock_balance_out_
    set net [[sta::sta_to_db_pin [sta::find_pin $pin]] getNet]
    $net setSigType CLOCK
    set buffer [[[$net getFirstOutput] getInst] getName]
    incr count
    set buffer_slow [clock_chain_delay $buffer $pin slow]
    set buffer_fast [clock_chain_delay $buffer $pin fast]
    lassign [insert_clock_chain $buffer/A [expr {$wanted - $buffer_slow}]] slow fast
    set slow [expr {$slow + $buffer_slow}]
    set fast [expr {$fast + $buffer_fast}]
    if {$slow > 0.0} {
        set shifted [list [expr {[lindex $offset 0] + $slow}] [expr {[lindex $offset 1] + $fast}]]
        foreach name $direct { dict set clock_offset $name $shifted }
        puts [format "clock: %-60s %4d registers %.3f to %.3f ns, delayed %.3f ns (fast %.3f ns)" \
            "$node (own net)" [llength $direct] $low $high $slow $fast]
    }
}
