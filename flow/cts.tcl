set block [ord::get_db_block]

# constraints again, now against the built tree; port budgets count from the registers' mean
# arrival, which exists only once the tree is there
set ::clock_tree_built 1
source $::env(DST_FLOW_SDC)

# clock arrival helpers that come with the sign-off tool
source /opt/signoff/sdc.tcl
source $::env(DST_ROOT)/flow/scan_util.tcl
source $::env(DST_ROOT)/flow/clock_util.tcl
estimate_parasitics -placement

# clock arrival at a pin, slow corner, in ns
proc dst_latency {pin_name {clock clk}} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} {
        return ""
    }
    return [expr {[dict get $arrivals $clock slow] * 1e9}]
}

proc dst_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks far from their clock buffer. The tree builder hangs a register that stands apart
# from the rest of its gate's registers, often beside the macro that it feeds, on the nearest
# branch of that gate's tree, up to 530 um away, and the bare wire then breaks the clock-pin
# slew limit at the typical corner. Such sinks are grouped, 8 at most within 100 um like the
# leaf clusters, and each group gets a buffer of its own at its centre, under every gate and
# on the free tree alike.
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {150.0 * $dbu}]
set group_span [expr {100.0 * $dbu}]
set leaf_buffers 0
set far_sinks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
        set output [$inst findITerm GCLK]
    } elseif {[regexp {^(clkbuf_|clock_leaf)} [$inst getName]]} {
        set output [$inst findITerm X]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set sink [$load getInst]
        if {[[$sink getMaster] isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [[$sink getMaster] getName]]} {
            continue
        }
        lassign [$sink getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far [list $x $y [sta::find_pin [$sink getName]/[[$load getMTerm] getName]]]
        }
    }

    # greedy groups, each around the first sink left in x order
    set far [lsort -integer -index 0 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink x y
            if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach sink $group {
            lassign $sink x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins $pin
        }
        set x [expr {$sum_x / [llength $group] / $dbu}]
        set y [expr {$sum_y / [llength $group] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
            -buffer_name clock_leaf -net_name clock_leaf_net
        incr leaf_buffers
        incr far_sinks [llength $group]
    }
}
utl::info FLW 857 "$leaf_buffers buffers beside $far_sinks sinks far from their clock buffer"

# a leaf buffer or gate whose net still reaches far, to the new buffers among others, drives
# it from an sg13g2_buf_16, since an sg13g2_buf_4 on 300 um of wire gave 158 ps at the
# typical corner at the nearest clock pin of its net
set buf_16 [[ord::get_db] findMaster sg13g2_buf_16]
set strong_drivers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_gate [string match sg13g2_*lgcp* $master]
    if {!$is_gate && ![regexp {^(clkbuf_|clock_leaf)} [$inst getName]]} {
        continue
    }
    if {$master eq "sg13g2_buf_16"} {
        continue
    }
    set net [[$inst findITerm [expr {$is_gate ? "GCLK" : "X"}]] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    set reach 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    if {$reach <= $leaf_reach} {
        continue
    }
    if {$is_gate} {
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
            -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
            -buffer_name gate_drive -net_name gate_drive_net
    } else {
        $inst swapMaster $buf_16
    }
    incr strong_drivers
}
utl::info FLW 859 "$strong_drivers clock drivers of far-reaching nets made sg13g2_buf_16"
estimate_parasitics -placement

# sram clock pins against the registers that capture their read data: a macro clocked
# late eats into the read path, which is the tightest in the design, and one clocked
# early takes the same time from its address and write data
set halo $::env(MACRO_HALO_UM)
set balance_tolerance 0.15
set macro_buffers 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    set capture {}
    foreach register [dst_loading_registers $outputs] {
        set latency [dst_latency $register/CLK]
        if {$latency ne ""} {
            lappend capture $latency
        }
    }
    if {![llength $capture]} {
        utl::warn FLW 851 "$name: no capture register found"
        continue
    }
    set target [dst_mean $capture]
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set before [dst_latency $name/$pin]
        if {$before eq "" || $target - $before < $balance_tolerance} {
            continue
        }

        # the chain stands just outside the halo, in front of the pin
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] / double($dbu) - $halo - 2.0}]
        } else {
            set y [expr {[$macro_box yMax] / double($dbu) + $halo + 2.0}]
        }

        # a buffer at the pin keeps the clock slew, and delay cells ahead of it make up the gap
        set load_iterm $iterm
        set loads [list [sta::find_pin $name/$pin]]
        set cells {}
        foreach step {0 1 2 3 4 5} {
            set gap [expr {$target - [dst_latency $name/$pin]}]
            if {$step == 0} {
                set cell sg13g2_buf_4
            } elseif {$gap < $balance_tolerance} {
                break
            } elseif {$gap > 0.5} {
                set cell sg13g2_dlygate4sd3_1
            } else {
                set cell sg13g2_dlygate4sd1_1
            }
            insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                -buffer_name macro_clock_delay -net_name macro_clock_delay_net

            # the new cell's name carries a number that insert_buffer appends
            set new [[dst_driver [$load_iterm getNet]] getInst]
            set load_iterm [$new findITerm A]
            set loads [list [sta::find_pin [$new getName]/A]]
            lappend cells $cell
            incr macro_buffers
        }
        utl::info FLW 852 [format "%-40s %-11s %6.3f ns, capture registers %6.3f ns (%d), now %6.3f ns over %s" \
            $name $pin $before $target [llength $capture] [dst_latency $name/$pin] $cells]
    }
}
utl::info FLW 856 "$macro_buffers buffers and delay cells ahead of macro clock pins"

# registers on port paths against the mean arrival of their clock. A gated branch with few
# registers, such as the output port's byte and divider gates, comes out short, so its data
# and forwarded clock leave early. Where the whole branch is early, delay cells ahead of the
# gate's clock pin, with a buffer at the pin for the slew as at the macros, bring it to the
# mean; a register that is early on its own gets them at its own clock pin. Sign-off allows 0.5 ns, and the aim is
# within 0.1 ns at the slow corner so that the typical and fast corners stay inside 0.4 ns.
set port_tolerance 0.1
set port_cells 0
dict for {clock ports} [dst_port_groups] {
    set registers [dst_port_registers $block $ports]
    set mean [mean_clock_arrival $clock slow]

    # a late register, deep in a large gate's tree such as a filter bank's, is fed by a
    # buffer of its own from the lowest level of that tree that still arrives early enough
    foreach name $registers {
        set latency [dst_latency $name/CLK $clock]
        if {$latency eq "" || $latency - $mean < $port_tolerance} {
            continue
        }

        # a falling-edge register moves with the inverter of its own in front of it
        set clock_iterm [[$block findInst $name] findITerm CLK]
        set driver [dst_driver [$clock_iterm getNet]]
        set own_inverter 0
        if {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]
                && [llength [[$clock_iterm getNet] getITerms]] == 2} {
            set clock_iterm [[$driver getInst] findITerm A]
            set driver [dst_driver [$clock_iterm getNet]]
            set own_inverter 1
        }
        set source_net ""
        while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set arrival [dst_latency [[$driver getInst] getName]/A $clock]
            if {$arrival eq ""} {
                break
            }
            if {$mean - $arrival > 0.15 && [llength [[$input getNet] getITerms]] < 8} {
                set source_net [$input getNet]
                break
            }
            set driver [dst_driver [$input getNet]]
        }
        if {$source_net eq ""} {
            utl::warn FLW 863 "$name: late by [format %.3f [expr {$latency - $mean}]] ns, no earlier net in its tree"
            continue
        }

        # the inverter of a falling-edge register is itself the stage that drives its pin, and
        # a buffer ahead of it added 0.35 ns behind the tck pad's slow falling edge (0.85 ns
        # against 0.25 ns rising, slow corner), so the inverter moves to the earlier net
        if {$own_inverter} {
            set old_net [$clock_iterm getNet]
            $clock_iterm disconnect
            $clock_iterm connect $source_net
            set idle [[lindex [$old_net getITerms] 0] getInst]
            if {[llength [$old_net getITerms]] == 1 && [string match sg13g2_buf* [[$idle getMaster] getName]]} {
                utl::info FLW 865 "[$idle getName] drives nothing now and is removed"
                odb::dbInst_destroy $idle
                odb::dbNet_destroy $old_net
            }
        } else {
            lassign [[$clock_iterm getInst] getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::find_pin [[$clock_iterm getInst] getName]/[[$clock_iterm getMTerm] getName]]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name port_clock_early -net_name port_clock_early_net
            set new [[dst_driver [$clock_iterm getNet]] getInst]
            set new_input [$new findITerm A]
            $new_input disconnect
            $new_input connect $source_net
            incr port_cells
        }
        estimate_parasitics -placement
        utl::info FLW 864 [format "%-45s late by %.3f ns, now fed from %s at %+.3f ns" $name \
            [expr {$latency - $mean}] [$source_net getName] [expr {[dst_latency $name/CLK $clock] - $mean}]]
    }

    # early registers by the branch that feeds them
    set branches [dict create]
    foreach name $registers {
        set latency [dst_latency $name/CLK $clock]
        if {$latency eq "" || $latency - $mean > -$port_tolerance} {
            continue
        }
        set clock_pin [[$block findInst $name] findITerm CLK]
        set gate [dst_gate_above $clock_pin]
        set branch $name/CLK
        if {$gate ne "NULL"} {
            set arrivals {}
            foreach register [dst_loading_registers [list [[$gate findITerm GCLK] getNet]]] {
                set latency [dst_latency $register/CLK $clock]
                if {$latency ne ""} {
                    lappend arrivals $latency
                }
            }
            if {[llength $arrivals] && [dst_mean $arrivals] - $mean < -$port_tolerance} {
                set branch [$gate getName]/CLK
            }
        }
        dict lappend branches $branch $name
    }

    dict for {branch members} $branches {
        set chain_pin [sta::find_pin $branch]
        set branch_inst [[sta::sta_to_db_pin $chain_pin] getInst]
        lassign [$branch_inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set before {}
        foreach name $members {
            lappend before [dst_latency $name/CLK $clock]
        }
        set cells {}
        foreach step {0 1 2 3 4 5 6 7} {
            set arrivals {}
            foreach name $members {
                lappend arrivals [dst_latency $name/CLK $clock]
            }
            set gap [expr {$mean - [dst_mean $arrivals]}]
            if {$step == 0} {
                set cell sg13g2_buf_4
            } elseif {$gap < $port_tolerance} {
                break
            } elseif {$gap > 0.5} {
                set cell sg13g2_dlygate4sd3_1
            } else {
                set cell sg13g2_dlygate4sd1_1
            }
            insert_buffer -buffer_cell $cell -load_pins [list $chain_pin] -location [list $x $y] \
                -buffer_name port_clock_delay -net_name port_clock_delay_net
            set new [[dst_driver [[sta::sta_to_db_pin $chain_pin] getNet]] getInst]
            set chain_pin [sta::find_pin [$new getName]/A]
            lappend cells $cell
            incr port_cells
            estimate_parasitics -placement
        }
        set after {}
        foreach name $members {
            lappend after [dst_latency $name/CLK $clock]
        }
        utl::info FLW 855 [format "%-45s %2d port registers %+.3f ns from the mean, now %+.3f ns over %s" \
            $branch [llength $members] [expr {[dst_mean $before] - $mean}] [expr {[dst_mean $after] - $mean}] $cells]
    }

    set mean [mean_clock_arrival $clock slow]
    set worst 0.0
    set worst_name ""
    foreach name $registers {
        set latency [dst_latency $name/CLK $clock]
        if {$latency ne "" && abs($latency - $mean) > abs($worst)} {
            set worst [expr {$latency - $mean}]
            set worst_name $name
        }
    }
    utl::info FLW 853 [format "%-8s mean arrival %6.3f ns, %d port registers, farthest %s at %+.3f ns" \
        $clock $mean [llength $registers] $worst_name $worst]
}
utl::info FLW 858 "$port_cells buffers and delay cells ahead of port register branches"

# repair against the built tree; slew and load again after it, since a hold cell can end
# up driving a long wire
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DST_ROOT)/flow/figures.tcl
dst_stage_figures cts
