# ECO on the routed database: slew, load and fanout repair against the parasitics that
# eco_extract.tcl wrote, hold repair, then incremental global and detailed routing of the
# nets that changed. Run through the flow's "run" target with CORNERS = slow typ fast, so
# that each corner's limits are seen.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(DST_ROOT)/flow/figures.tcl
source $::env(DST_ROOT)/flow/supplies.tcl
source $::env(DST_ROOT)/flow/wire_order.tcl

set block [ord::get_db_block]

# pins in the violator report of the slew, load and fanout limits over all corners
proc dst_violators {label checks} {
    set report $::env(REPORTS_DIR)/eco_[string map {" " _} $label].rpt
    report_check_types {*}$checks -violators -digits 3 > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    return [lsearch -all -inline $lines "*(VIOLATED)*"]
}

# limit misses, pad pins that face the board included; those are listed in the sign-off
# configuration
proc dst_electrical_misses {label} {
    set misses [llength [dst_violators $label {-max_slew -max_capacitance -max_fanout}]]
    utl::info FLW 871 "$label: $misses slew, capacitance and fanout misses, pad pins included"
    return $misses
}

# connectivity of every signal net, with the master and place of each instance on it, so
# that the nets whose pins changed or moved can be found after the edits
proc dst_net_shapes {} {
    global block
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# pins over a slew or load limit, pads and macros' own outputs left out
proc dst_limit_pins {} {
    set pins {}
    foreach line [dst_violators limits {-max_slew -max_capacitance}] {
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isPad]} {
            continue
        }
        dict set pins [lindex $line 0] $iterm
    }
    return $pins
}

# the standard cell that drives a net, or nothing
proc dst_driver {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && ![$master isPad] && ![$master isBlock]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# one step up in drive strength within the cell's family
proc dst_upsize {name} {
    set inst [sta::find_instance $name]
    set master [get_name [$inst liberty_cell]]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family strength]} {
        return 0
    }
    foreach stronger {2 4 8 16} {
        if {$stronger > $strength && [get_lib_cells -quiet $family$stronger] ne ""} {
            replace_cell $inst $family$stronger
            utl::info FLW 875 "$name: $master to $family$stronger"
            return 1
        }
    }
    utl::warn FLW 876 "$name: no stronger cell than $master"
    return 0
}

# a clock buffer over the fanout limit gets a copy beside it for the loads beyond the
# first group, split by position so that each copy drives one side; both copies share the
# input net, so the sinks keep one arrival
proc dst_split_clock_buffers {limit} {
    global block
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_buf* [$master getName]] || [$inst findITerm X] eq "NULL"} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$out getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match sg13g2_antenna* [[$load getMaster] getName]]} {
                continue
            }
            lappend loads [list [lindex [$load getLocation] 0] [lindex [$load getLocation] 1] $iterm]
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set in [[$inst findITerm A] getNet]
        for {set g 1} {$g < $groups} {incr g} {
            set name "[$inst getName]_split$g"
            set copy [odb::dbInst_create $block $master $name]
            $copy setLocation {*}[$inst getLocation]
            $copy setOrient [$inst getOrient]
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block "[$out getName]_split$g"]
            $net setSigType CLOCK
            [$copy findITerm A] connect $in
            [$copy findITerm X] connect $net
            foreach entry [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] {
                set iterm [lindex $entry 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr split
        }
        utl::info FLW 872 "[$inst getName]: [llength $loads] loads split over $groups buffers"
    }
    dst_global_connect
    return $split
}

dst_read_parasitics $::env(RESULTS_DIR)/5_eco_extract.spef
dst_stage_figures eco_before
set misses_before [dst_electrical_misses "before the ECO"]

# plain fill cells only: the decap cells are spacers too, and placed again after routing
# they would break the Metal1 rules
proc dst_remove_fill {} {
    global block
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    utl::info FLW 879 "ECO: $removed fill cells removed"
}

# an sg13g2_buf_4 at the pin, driving the given load pins
proc dst_buffer_beside {iterm loads name} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set location [$iterm getAvgXY]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 -buffer_name $name \
        -location [list [expr {[lindex $location 1] / double($dbu)}] [expr {[lindex $location 2] / double($dbu)}]]
}

# the stock repair_design, tried here first, sized its new nets from wire-load models and
# put weak buffers on long routed wires. Drivers are upsized instead, which keeps every
# net and its extracted load, and where the driver is already the strongest of its family
# a buffer goes beside the load pin or the driver that is over its limit
proc dst_limit_repair {} {
    global buffered
    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        set tried {}
        dict for {name iterm} [dst_limit_pins] {
            set driver [dst_driver [$iterm getNet]]
            if {$driver eq "" || [dict exists $tried $driver]} {
                continue
            }
            dict set tried $driver 1
            if {[dst_upsize $driver]} {
                incr changed
            } elseif {[$iterm isInputSignal] && ![dict exists $buffered $name]} {
                dst_buffer_beside $iterm [sta::find_pin $name] eco_slew
                dict set buffered $name 1
                utl::info FLW 878 "$name: buffer beside the pin"
                incr changed
            } elseif {[$iterm isOutputSignal] && ![dict exists $buffered $name]} {
                # a hold delay cell has no stronger size, and hold repair can leave one at the
                # start of a long wire, so a buffer beside it takes over the wire
                set loads {}
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
                    }
                }
                dst_buffer_beside $iterm $loads eco_drive
                dict set buffered $name 1
                utl::info FLW 892 "$name: buffer beside the driver for [llength $loads] loads"
                incr changed
            }
        }
        utl::info FLW 877 "ECO round $round: $changed drivers upsized or loads buffered"
        if {$changed == 0} {
            break
        }
    }
}

proc dst_placement_state {} {
    global block
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $placed
}

# only new and resized cells move in legalization
proc dst_legalize {placed} {
    global block
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
                && [lindex [dict get $placed $name] 1] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# wires of the nets whose pins changed or moved are taken up and routed again
proc dst_reroute {before} {
    global block
    set after [dst_net_shapes]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    utl::info FLW 873 "ECO: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

    filler_placement $::env(FILL_CELLS)
    dst_global_connect
    check_placement -verbose
}

# the database and constraints written, the new wires extracted and the figures and limit
# misses read from them
proc dst_write_round {label figures} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco.sdc
    dst_write_extracted $::env(RESULTS_DIR)/5_eco.odb $::env(RESULTS_DIR)/5_eco.spef
    dst_stage_figures $figures
    return [dst_electrical_misses $label]
}

set buffered {}
set before [dst_net_shapes]
set placed [dst_placement_state]
dst_remove_fill
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the pads' board-side nets are the bond pads' own, and nothing may be put on them
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

dst_split_clock_buffers 8
dst_limit_repair
repair_timing -hold -hold_margin $::env(DST_ECO_HOLD_MARGIN) -verbose
dst_legalize $placed
dst_reroute $before
set misses_after [dst_write_round "after the ECO" eco_after]
utl::info FLW 874 "ECO: $misses_before limit misses before, $misses_after after"

# a second round for the limits that the new wires broke
set late [dst_limit_pins]
utl::info FLW 880 "ECO: [dict size $late] limit pins after the first round"
if {[dict size $late]} {
    set before [dst_net_shapes]
    set placed [dst_placement_state]
    dst_remove_fill
    global_route -start_incremental
    dst_limit_repair
    dst_legalize $placed
    dst_reroute $before
    set misses_second [dst_write_round "after the second round" eco_second]
    utl::info FLW 869 "ECO second round: $misses_second limit misses"
}

set partial [dst_partial_nets]
utl::info FLW 870 "ECO: [llength $partial] partly extracted nets ($partial)"
