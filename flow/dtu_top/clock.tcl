# ----------------------------------------------------------------------
# clock.tcl
# Clock latency figures and the top branch delay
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

# Clock pins of the top's own clk_dsp flops (banks and slices left out)
proc top_dsp_register_pins {} {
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

# Minimum, mean and maximum latency of a pin list in one scene
proc latency_figures {pins scene} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins { lappend times [clock_arrival_at $pin $scene] }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Slice insertion delay from its view: the latest clock tree path of
# clk_dsp, rise, for one corner's Liberty file.
proc slice_insertion_delay {corner} {
    set file [level_env LEVEL_BLOCK_LIBS_[string toupper $corner]]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pin_start [string first {pin("clk_dsp")} $text]
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {$pin_start < 0 || ![regexp -start $pin_start $pattern $text -> delay]} {
        error "slice_insertion_delay: no max_clock_tree_path on clk_dsp in $file"
    }
    return $delay
}

# Latency report of both branches. The margin is the time by which the
# latest slice register (slice pin arrival plus the view's latest clock
# tree path) follows the top's latest register.
proc report_clock_branches {title} {
    set top_pins [top_dsp_register_pins]
    set slice_pins [get_pins u_slice*/clk_dsp]
    puts "clock: $title"
    puts [format "  %-6s %8s %8s %8s %8s %10s %8s %8s" scene "top min" "mean" "max" spread "slice pin" "view" margin]
    set result {}
    foreach scene {slow fast} {
        lassign [latency_figures $top_pins $scene] low mean high
        lassign [latency_figures $slice_pins $scene] pin_low pin_mean pin_high
        set view [slice_insertion_delay $scene]
        set margin [expr {$pin_mean + $view - $high}]
        puts [format "  %-6s %8.3f %8.3f %8.3f %8.3f %10.3f %8.3f %8.3f" \
            $scene $low $mean $high [expr {$high - $low}] $pin_mean $view $margin]
        dict set result $scene $margin
    }
    return $result
}

# One delay stage between the clk_dsp port and every load of the port
# net other than the slice branch, placed at the loads' centroid
proc add_clock_stage {name cell keep} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm clk_dsp] getNet]
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] getName] eq $keep} { continue }
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
}

proc remove_clock_stage {name} {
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

# Registers that the tree builder hung on a branch net, or under a short
# branch, arrive early. Each such group gets one delay cell of its own in
# front of its clock pins, so that every top clk_dsp register is within
# the window of the latest one at the slow corner. The cell is tried from
# the largest delay down and kept at the first that does not pass the
# latest register.
proc trim_early_registers {window} {
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set times {}
    set groups {}
    foreach pin [top_dsp_register_pins] {
        dict set times $pin [clock_arrival_at $pin slow]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set high [tcl::mathfunc::max {*}[dict values $times]]
    set added 0
    set kept 0
    dict for {net pins} $groups {
        set early {}
        foreach pin $pins {
            if {[dict get $times $pin] < $high - $window} { lappend early $pin }
        }
        if {![llength $early]} { continue }
        set x 0.0
        set y 0.0
        foreach pin $early {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set location [list [expr {$x / [llength $early] / $dbu}] [expr {$y / [llength $early] / $dbu}]]
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins $early -location $location \
            -buffer_name clock_trim_$added -net_name clock_trim_out_$added
        set trim ""
        foreach iterm [[[sta::sta_to_db_pin [lindex $early 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set trim [$iterm getInst] }
        }
        foreach cell $cells {
            $trim swapMaster [[ord::get_db] findMaster $cell]
            sta::worst_slack_cmd max
            set latest 0.0
            foreach pin $early { set latest [expr {max($latest, [clock_arrival_at $pin slow])}] }
            if {$latest <= $high} { break }
        }
        if {$latest > $high} {
            puts [format "clock: %s stays early, the smallest cell reaches %.3f ns" $net $latest]
        } else {
            incr kept
        }
        incr added
    }
    estimate_parasitics -placement
    puts [format "clock: latest register %.3f ns, %d early groups, %d within the window" $high $added $kept]
    return $added
}
