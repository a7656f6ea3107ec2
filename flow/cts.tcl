set block [ord::get_db_block]

# constraints again, now against the built tree; port budgets count from the registers' mean
# arrival, which exists only once the tree is there
set ::clock_tree_built 1
source $::env(DST_FLOW_SDC)

# clock arrival helpers that come with the sign-off tool
source /opt/signoff/sdc.tcl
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

# registers loaded by nets, directly or through buffers
proc dst_loading_registers {nets} {
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set sink [$load getInst]
            set master [[$sink getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend found [$sink getName]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$sink findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# leaf buffers that legalization left far from their sinks, beside a macro for instance,
# drive long wires whose slew breaks the clock limit; each such group of sinks gets a
# buffer of its own at its centre
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {150.0 * $dbu}]
set leaf_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
            lappend far [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $far] < 2} {
        continue
    }
    set x [expr {$sum_x / [llength $far] / $dbu}]
    set y [expr {$sum_y / [llength $far] / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] \
        -buffer_name clock_leaf -net_name clock_leaf_net
    incr leaf_buffers
}
utl::info FLW 857 "$leaf_buffers buffers beside leaf sinks far from their clock buffer"
estimate_parasitics -placement

# sram clock pins against the registers that capture their read data: a macro clocked
# late eats into the read path, which is the tightest in the design, and one clocked
# early takes the same time from its address and write data
source $::env(DST_ROOT)/flow/scan_util.tcl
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

# registers on port paths against the mean arrival of their clock
set port_groups {
    clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
         out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
         out_valid out_error out_clk}
    ring_clk {ring_din ring_dout}
    tck {tms tdi tdo}
}
dict for {clock ports} $port_groups {
    set mean [mean_clock_arrival $clock slow]
    set registers {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [dst_pad_net $block $port p2c] pad pin
            lappend registers {*}[dst_loading_registers [list [$pin getNet]]]
        } else {
            # the launching register, through buffers and inverters
            lassign [dst_pad_net $block $port c2p] pad pin
            set driver [dst_driver [$pin getNet]]
            while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                set driver [dst_driver [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
                set source [[$driver getInst] getName]
                lappend registers $source
                set latency [dst_latency $source/CLK $clock]
                if {$latency ne ""} {
                    utl::info FLW 854 [format "%-10s launched by %-40s at %6.3f ns" $port $source $latency]
                }
            }
        }
    }
    set worst 0.0
    set worst_name ""
    foreach name [lsort -unique $registers] {
        set latency [dst_latency $name/CLK $clock]
        if {$latency ne "" && abs($latency - $mean) > abs($worst)} {
            set worst [expr {$latency - $mean}]
            set worst_name $name
        }
    }
    utl::info FLW 853 [format "%-8s mean arrival %6.3f ns, %d port registers, farthest %s at %+.3f ns" \
        $clock $mean [llength [lsort -unique $registers]] $worst_name $worst]
}

# repair against the built tree; slew and load again after it, since a hold cell can end
# up driving a long wire
repair_timing_helper
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DST_ROOT)/flow/figures.tcl
dst_stage_figures cts
