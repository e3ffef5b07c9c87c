# ----------------------------------------------------------------------
# cts.tcl
# Slice clock tree, early bank clocks and repair
# ----------------------------------------------------------------------
source $::env(FLOW_COMMON)/level.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock_balance.tcl

# ======================================================================
# Mirroring and reports
# ======================================================================
# As in placement, optimize_mirroring runs in a session of its own
# (CTS_STEP=mirror) on the database as read.
if {[level_env CTS_STEP tree] eq "mirror"} {
    set ::clock_tree_built 1
    load_level 5_1_cts_legal
    set_level_dont_use
    set_level_routing Metal5
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_level_cells "clock tree"
    report_clock_skew -setup -scenes slow -digits 3
    report_clock_skew -hold -scenes fast -digits 3
    report_level_timing "clock tree, after repair" 5
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    save_level 5_1_cts
    exit
}

load_level 4_place
set_level_dont_use
set_level_routing Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Bank clock pins
# ======================================================================
# The banks leave the clock net while the tree is built. The builder
# would put them on a macro branch balanced to the flops (0.2 ns after
# the mean in a trial), where the read path and the banks' 1.05 ns input
# hold both want them early. They are hung on the register tree below.
set bank_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend bank_pins $pin
    $pin disconnect
}

# ======================================================================
# Tree
# ======================================================================
# Clock nets are routed on Metal4 and Metal5, which have a third of the
# lower layers' resistance. The builder leaves sparse sinks on long leaf
# wires (three clock gates on one 1.2 mm net), and with the average wire
# of the estimates those reached 0.20 ns of slew at the typical corner,
# where sign-off allows 0.15 ns. Repeaters on every clock wire over
# 250 um fixed the slew but spread the flops' arrival over 0.9 ns.
foreach scene {slow fast} {
    set_wire_rc -corner $scene -clock -layer Metal4
}
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold 8 sinks and the trunk is buffered every 100 um. The tree is built
# from sg13g2_buf_8 at most, because sg13g2_buf_16 throughout took the
# slice from 55.8% to 59.3% utilization in a trial. The root buffer is
# sg13g2_buf_8 too: the builder puts one at the root of every gated net
# and in its fanout stage, and with 55 gates 360 sg13g2_buf_16 took the
# routed slice to 59.2% (run 40's first pass). Dummy loads are
# left out because the builder stops on them (CTS-0118) with two corners
# loaded. The tree gets no non-default rule, on which timing repair
# stops (ODB-0445).
#
# The builder balances the clock gates' subtrees with delay buffers in
# front of the gates, where they switch on every edge. With 55 gates that
# came to 66 sg13g2_buf_16 and 1.6 mW of the slice's workload power at
# the tree stage, so insertion delay is left out here and the subtrees are
# balanced below the gates afterwards.
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -no_insertion_delay \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

set ::clock_tree_built 1
read_level_sdc
estimate_parasitics -placement

# A few sinks hang on upper tree nets that span 800 um, and their slew
# stayed at 0.16 ns at the typical corner. Each clock pin over 0.18 ns
# at the slow corner gets a buffer of its own beside it.
set slow_sinks 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] < 0.18} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sink_clock_buffer_$slow_sinks -net_name sink_clock_$slow_sinks
    incr slow_sinks
}
puts "cts: $slow_sinks clock pins buffered for slew"
estimate_parasitics -placement

# Tree balance
# Early branches get delay cells, below their clock gate where every
# register of the branch is gated, so that the registers lie within
# 0.30 ns at the slow corner before timing repair.
balance_registers 0.30 0.03
estimate_parasitics -placement

proc flop_clock_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match spare_* [$inst getName]]} { continue }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

# ======================================================================
# Early bank clocks
# ======================================================================
# Each bank gets its own sg13g2_buf_16 beside its A_CLK pin, fed from the
# ungated tree buffer nearest the pin among those that arrive 0.05 to
# 0.35 ns ahead of the wanted time, or else the one closest in time. The
# banks are clocked about 1.0 ns before the mean flop. In a trial with
# 1.06 ns the bank inputs met hold without buffers (+0.34 ns slow,
# +0.19 ns fast), the read path had 1.35 ns and the bank inputs 4.1 ns
# of setup slack.
set bank_lead  1.0
set flop_mean  [mean [flop_clock_arrivals]]
set bank_time  [expr {$flop_mean - $bank_lead}]
set clock_port [get_full_name [lindex [get_property [get_clocks clk_dsp] sources] 0]]
puts [format "cts: flop mean %.3f ns, bank target %.3f ns" $flop_mean $bank_time]

set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^(clkbuf|delaybuf)_.*_${clock_port}(_regs)?\$" $name]} continue
    if {[catch {sta::find_pin "$name/X"} output] || $output eq "NULL"} continue
    lappend taps [list $inst [get_property $output arrival_max_rise]]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set row_height    3.78
set halo_y        7.56
set index 0
foreach pin $bank_pins {
    set bank [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach tap $taps {
        lassign $tap inst arrival
        if {$arrival < $bank_time - 0.35 || $arrival > $bank_time - 0.05} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        foreach tap $taps {
            lassign $tap inst arrival
            set distance [expr {abs($arrival - $bank_time + 0.1) * 1e9}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lassign [$best getLocation] x y
        set best_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }

    set net [odb::dbNet_create $block "bank_clock_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_$index"]
    [$buffer findITerm A] connect [[$best findITerm X] getNet]
    [$buffer findITerm X] connect $net
    $pin connect $net
    set buffer_y [expr {[[$bank getBBox] yMin] - round(($halo_y + $row_height) * $dbu)}]
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s, %.0f um away" [$bank getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}
detailed_placement
estimate_parasitics -placement

proc report_bank_clocks {title} {
    set arrivals [flop_clock_arrivals]
    set count [llength $arrivals]
    puts "---------------------------------------------------------------"
    puts "$title, slow corner"
    puts "---------------------------------------------------------------"
    puts [format "%-34s %8s" "flop clock pins" $count]
    puts [format "%-34s %8.3f" "earliest flop (ns)" [lindex $arrivals 0]]
    puts [format "%-34s %8.3f" "5th percentile (ns)" [lindex $arrivals [expr {$count / 20}]]]
    puts [format "%-34s %8.3f" "mean (ns)" [mean $arrivals]]
    puts [format "%-34s %8.3f" "95th percentile (ns)" [lindex $arrivals [expr {$count * 19 / 20}]]]
    puts [format "%-34s %8.3f" "latest flop (ns)" [lindex $arrivals end]]
    foreach pin [get_pins -hierarchical */A_CLK] {
        puts [format "%-34s %8.3f" "[get_full_name [$pin instance]] (ns)" [get_property $pin arrival_max_rise]]
    }
    set slews {}
    foreach pin [get_pins -hierarchical */CLK] { lappend slews [get_property $pin slew_max] }
    puts [format "%-34s %8.3f" "worst clock pin slew (ns)" [lindex [lsort -real $slews] end]]
}

report_bank_clocks "clock arrival after the tree"
report_clock_latency -clocks clk_dsp -scenes slow -digits 3
report_clock_latency -clocks clk_dsp -scenes fast -digits 3
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_level_timing "clock tree, before repair" 3

# ======================================================================
# Reset distribution
# ======================================================================
# Placement repair buffers the reset for fanout with sg13g2_buf_1, nine
# deep across the strip. Its release then missed recovery by 0.14 ns
# from the 2.5 ns port budget, and resizing one gate at a time got only
# halfway. Every buffer of the distribution that drives another one is
# made sg13g2_buf_4, and the leaf buffers stay as they are.
set reset_buffers {}
set pending [list [[$block findBTerm rst_dsp_n] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend reset_buffers $inst
        lappend pending [[$inst findITerm X] getNet]
    }
}
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach inst $reset_buffers {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
    set inner 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set inner 1
        }
    }
    if {$inner} {
        $inst swapMaster $strong
        incr resized
    }
}
puts "cts: $resized of [llength $reset_buffers] reset buffers made sg13g2_buf_4"
detailed_placement
estimate_parasitics -placement

# ======================================================================
# Repair
# ======================================================================
# Both corners are loaded, so hold is repaired where it binds (the
# banks' inputs at slow, short paths at fast) without breaking setup.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_utilization 80
repair_timing -hold -hold_margin 0.04 -max_utilization 80
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_bank_clocks "clock arrival after repair"
save_level 5_1_cts_legal
