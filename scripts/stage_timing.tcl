# openroad -exit -no_init scripts/stage_timing.tcl, with DST_ODB (a placed, clock-tree or
# globally routed database), DST_MODE (func, shift, capture, mbist, or flow for the flow's own
# view with test_mode and scan_en free), DST_CORNER (slow, typ or fast) and DST_PARASITICS
# (placement or global_routing); DST_PAIRS (default 5) sets how many launch and capture pairs
# are listed for each clock, DST_HOLD_MARGIN (default 0.12, the flow's) the hold count. One
# mode and one corner per session, because with several corners loaded a generated clock's
# latency mixes them. Prints setup and hold slack, hold endpoints below the margin, and for
# each clock from a port its cells by kind, clock gates, insertion delay, skew and the worst
# pairs with the branch of each register, the worst clock-pin slew under each kind of gate,
# the offset of each port register from its clock's mean arrival, and the output
# port's slack against its forwarded clock; at the typical corner
# also the clock network's power with the tool's default activity. Exits 1 on anything it cannot read.
foreach name {DST_ODB DST_MODE DST_CORNER DST_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set mode $::env(DST_MODE)
set corner $::env(DST_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_util.tcl
set pair_count [expr {[info exists ::env(DST_PAIRS)] ? $::env(DST_PAIRS) : 5}]
set hold_margin [expr {[info exists ::env(DST_HOLD_MARGIN)] ? $::env(DST_HOLD_MARGIN) : 0.12}]
if {$corner ni {slow typ fast} || $mode ni {func shift capture mbist flow}
    || $::env(DST_PARASITICS) ni {placement global_routing}
    || ![string is integer -strict $pair_count] || $pair_count < 0
    || ![string is double -strict $hold_margin]} {
    puts "FAIL unknown mode, corner, parasitics, pair count or margin: $mode $corner $::env(DST_PARASITICS) $pair_count $hold_margin"
    exit 1
}
if {![file exists $::env(DST_ODB)]} {
    puts "FAIL no database $::env(DST_ODB)"
    exit 1
}
read_db $::env(DST_ODB)
set block [ord::get_db_block]

read_kit_liberty $corner

# the flow's layer figures and derates, then the mode's constraints
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $root/flow/parasitics.tcl
if {$mode eq "flow"} {
    set ::env(DST_SDC_DIR) $root/sdc
    set ::clock_tree_built 1
    read_sdc $root/flow/dst_chip_flow.sdc
} else {
    read_sdc $root/sdc/dst_chip_$mode.sdc
}

# propagated before the estimate, which otherwise leaves the clock nets without wires
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(DST_PARASITICS)

set stage "[file rootname [file tail $::env(DST_ODB)]] $mode $corner"
foreach {check label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    set failing [sta::endpoint_violation_count $check]
    puts [format "timing %s: %s worst %.3f ns, total %.3f ns, %d failing endpoints" $stage $label \
        [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}
set hold_ends [sta::find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts [format "timing %s: hold endpoints below %.3f ns: %d" $stage $hold_margin [llength $hold_ends]]

# a report's text through a file, since these reports bypass the Tcl channels
proc report_text {args} {
    close [file tempfile path stage_timing.rpt]
    sta::redirect_file_begin $path
    {*}$args
    sta::redirect_file_end
    set file [open $path]
    set text [read $file]
    close $file
    file delete $path
    return $text
}

# kind of a clock cell by the name the tree builder, repair or cts.tcl gave it
proc cell_kind {name} {
    foreach {pattern kind} {clkbuf_leaf_* leaf clkbuf_0_* root clkbuf_* level clkload* dummy
        delaybuf* balance wire* repair clock_leaf* far_leaf macro_clock_delay* macro port_clock_delay* port gate_drive* drive port_clock_early* port} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

# clock tree from each clock port: cells passed through by kind and master, gates, and sinks
proc tree_cells {net} {
    set kinds [dict create]
    set buffers 0
    set gates 0
    set sinks 0
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isPad]} {
                set out [$inst findITerm p2c]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $name]} {
                incr buffers
                dict incr kinds "[cell_kind [$inst getName]] $name"
                set out ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set out $iterm
                    }
                }
            } elseif {[string match sg13g2_slgcp* $name]} {
                incr gates
                set out [$inst findITerm GCLK]
            } else {
                incr sinks
                continue
            }
            if {$out ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
    return [list $buffers $gates $sinks $kinds]
}

# the gate above a clock pin, or the port, and the cells between
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set depth 0
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            return [list [$inst getName] $depth]
        }
        if {[[$inst getMaster] isPad]} {
            break
        }
        incr depth

        # a divider's register or a mux heads a branch of its own
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [list [$inst getName] $depth]
        }
        set net [$input getNet]
    }
    return [list root $depth]
}

# clock pin of the register or macro port that launches a path
proc launch_clock_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return [$inst findITerm "[string index [[$iterm getMTerm] getName] 0]_CLK"]
    }
    foreach name {CLK GATE_N GATE} {
        if {[set clock_pin [$inst findITerm $name]] ne "NULL"} {
            return $clock_pin
        }
    }
    return NULL
}

# worst setup skew between registers that exchange data, one path for each endpoint; the
# skew is launch latency less capture latency, as report_clock_skew gives it
set pairs [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check] || [$path_end is_gated_clock]} {
        continue
    }
    set capture_path [$path_end target_clk_path]
    if {$capture_path eq "NULL" || $capture_path eq ""} {
        continue
    }
    set launch [launch_clock_pin [[[$path_end path] start_path] pin]]
    set capture [sta::sta_to_db_pin [$capture_path pin]]
    if {$launch eq "NULL" || $capture eq "NULL"} {
        continue
    }
    # a gate's enable is captured at the top of its own branch, so it is listed apart
    set key [get_name [$path_end target_clk]]
    if {[string match sg13g2_slgcp* [[[$capture getInst] getMaster] getName]]} {
        set key "$key gate"
    }
    dict lappend pairs $key \
        [list [expr {[$path_end clk_skew] * 1e9}] $launch $capture [expr {[$path_end target_clk_delay] * 1e9}]]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# report_clock_skew -clock stops with an unset variable in this version, so every clock is
# reported at once and each heading's setup skew taken
set pair_skews [dict create]
foreach line [split [report_text report_clock_skew] "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> heading]} {
        continue
    }
    if {[regexp {^\s*([-\d.]+) setup skew$} $line -> value]} {
        dict set pair_skews $heading $value
    }
}
foreach clock [sta::sort_by_name [all_clocks]] {
    set clock_name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [get_property $clock is_generated]} {
        puts "clock $stage $clock_name: generated or without one source port, not traced"
        continue
    }
    set bterm [$block findBTerm [get_name [lindex $sources 0]]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL clock $clock_name: no port net"
        exit 1
    }
    lassign [tree_cells [$bterm getNet]] buffers gates sinks kinds
    set report [report_text report_clock_latency -clock $clock_name]
    if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $report -> minimum maximum skew]} {
        puts "FAIL clock $clock_name: report_clock_latency unread:\n$report"
        exit 1
    }
    if {![dict exists $pair_skews $clock_name]} {
        puts "FAIL clock $clock_name: no setup skew in report_clock_skew"
        exit 1
    }
    set pair_skew [dict get $pair_skews $clock_name]
    puts [format "clock %s %s: %d buffers and inverters, %d clock gates, %d sinks, insertion delay %.3f to %.3f ns (spread %.3f ns), worst skew between launch and capture %.3f ns" \
        $stage $clock_name $buffers $gates $sinks $minimum $maximum $skew $pair_skew]
    set by_kind {}
    foreach key [lsort [dict keys $kinds]] {
        lappend by_kind "[dict get $kinds $key] $key"
    }
    puts "cells $stage $clock_name: [join $by_kind {, }]"

    # the worst pair of each launching register, so that one register with many loads does
    # not fill the list
    foreach {key label count} [list $clock_name pair $pair_count "$clock_name gate" "gate pair" 1] {
        set rows [expr {[dict exists $pairs $key] ? [dict get $pairs $key] : {}}]
        set listed [dict create]
        foreach row [lsort -real -decreasing -index 0 $rows] {
            lassign $row pair launch capture capture_latency
            if {[dict size $listed] >= $count} {
                break
            }
            if {[dict exists $listed [$launch getInst]]} {
                continue
            }
            dict set listed [$launch getInst] 1
            lassign [[$launch getInst] getLocation] launch_x launch_y
            lassign [[$capture getInst] getLocation] capture_x capture_y
            set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / double($dbu)}]
            lassign [clock_branch $launch] launch_branch launch_depth
            lassign [clock_branch $capture] capture_branch capture_depth
            puts [format "%s %s %s: skew %.3f ns, capture latency %.3f ns, %.0f um apart, %s (%s, %d cells) to %s (%s, %d cells)" \
                $label $stage $clock_name $pair $capture_latency $distance [pin_name $launch] $launch_branch $launch_depth \
                [pin_name $capture] $capture_branch $capture_depth]
        }
    }
}

# clock-pin slew under each kind of gate, a kind being the gate's name without its indices
set slews [dict create]
set clock_pins [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend clock_pins [sta::find_pin [$inst getName]/CLK]
    }
}
foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1e3}]
    set kind [regsub -all {\\?\[\d+\\?\]} [lindex [clock_branch $iterm] 0] {[*]}]
    if {![dict exists $slews $kind] || $slew > [lindex [dict get $slews $kind] 0]} {
        dict set slews $kind [list $slew [pin_name $iterm] [expr {[dict exists $slews $kind] ? [lindex [dict get $slews $kind] 2] + 1 : 1}]]
    } else {
        dict set slews $kind [lreplace [dict get $slews $kind] 2 2 [expr {[lindex [dict get $slews $kind] 2] + 1}]]
    }
}
if {![dict size $slews]} {
    puts "FAIL no clock pin found for the slew list"
    exit 1
}
set kinds_by_slew {}
dict for {kind row} $slews {
    lappend kinds_by_slew [list $kind {*}$row]
}
foreach row [lsort -real -decreasing -index 1 $kinds_by_slew] {
    lassign $row kind slew pin count
    puts [format "slew %s: %-45s worst clock-pin slew %6.1f ps at %s (%d pins)" $stage $kind $slew $pin $count]
}

# registers on port paths against the mean arrival of their clock, as sign-off measures it
source $root/flow/scan_util.tcl
source $root/flow/clock_util.tcl
source /opt/signoff/sdc.tcl
dict for {clock ports} [dst_port_groups] {
    if {[catch {set mean [expr {[mean_clock_arrival $clock] }]} message] || $mean == 0.0} {
        puts "port $stage $clock: not propagated in this mode"
        continue
    }
    set offsets {}
    foreach name [dst_port_registers $block $ports] {
        set pin [sta::find_pin $name/CLK]
        set vertex [lindex [$pin vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
        if {![dict exists $arrivals $clock]} {
            continue
        }
        set latency [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
        lappend offsets [list [expr {$latency - $mean}] $name]
    }
    if {![llength $offsets]} {
        puts "FAIL port $stage $clock: no port register reached"
        exit 1
    }
    set offsets [lsort -real -index 0 $offsets]
    set farthest [expr {abs([lindex $offsets 0 0]) > abs([lindex $offsets end 0]) ? [lindex $offsets 0] : [lindex $offsets end]}]
    puts [format "port %s %s: mean arrival %.3f ns, %d port registers from %+.3f to %+.3f ns, farthest %s" \
        $stage $clock $mean [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $farthest 1]]
    foreach row $offsets {
        puts [format "port register %s %s: %+.3f ns %s" $stage $clock {*}$row]
    }
}

# the output port's budget against the forwarded clock, which moves with its data
set setup_slack ""
set hold_slack ""
foreach port [get_ports {out_data* out_valid out_error}] {
    foreach {property name} {slack_max setup_slack slack_min hold_slack} {
        set value [get_property $port $property]
        if {![string is double -strict $value]} {
            puts "FAIL [get_name $port]: $property unread ($value)"
            exit 1
        }
        if {[set $name] eq "" || $value < [set $name]} {
            set $name $value
        }
    }
}
puts [format "budget %s: out_data, out_valid and out_error against out_clk, setup slack %.3f ns, hold slack %.3f ns" \
    $stage $setup_slack $hold_slack]

# clock network power with the default activity, at the typical corner only
if {$corner eq "typ"} {
    set report [report_text report_power]
    if {![regexp {\nClock\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)} $report -> internal switching leakage total]
        || ![regexp {\nTotal\s+[-\d.e+]+\s+[-\d.e+]+\s+[-\d.e+]+\s+([-\d.e+]+)} $report -> all]} {
        puts "FAIL report_power unread:\n$report"
        exit 1
    }
    puts [format "power %s: clock network %.2f mW of %.2f mW (default activity)" $stage [expr {$total * 1e3}] [expr {$all * 1e3}]]
}
