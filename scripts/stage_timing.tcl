# openroad -exit -no_init scripts/stage_timing.tcl, with DST_ODB (a placed, clock-tree or
# globally routed database), DST_MODE (func, shift, capture or mbist), DST_CORNER (slow, typ
# or fast) and DST_PARASITICS (placement or global_routing). One mode and one corner per
# session, because with several corners loaded a generated clock's latency mixes them.
# Prints setup and hold slack, and for each clock from a port its buffers, clock gates,
# insertion delay and skew; at the typical corner also the clock network's power with the
# tool's default activity. Exits 1 on anything it cannot read.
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
if {$corner ni {slow typ fast} || $mode ni {func shift capture mbist}
    || $::env(DST_PARASITICS) ni {placement global_routing}} {
    puts "FAIL unknown mode, corner or parasitics: $mode $corner $::env(DST_PARASITICS)"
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
read_sdc $root/sdc/dst_chip_$mode.sdc
estimate_parasitics -$::env(DST_PARASITICS)

set stage "[file rootname [file tail $::env(DST_ODB)]] $mode $corner"
foreach {check label} {max setup min hold} {
    set worst [sta::worst_slack_cmd $check]
    set total [sta::total_negative_slack_cmd $check]
    set failing [sta::endpoint_violation_count $check]
    puts [format "timing %s: %s worst %.3f ns, total %.3f ns, %d failing endpoints" $stage $label \
        [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing]
}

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

# clock tree from each clock port: buffers and inverters passed through, gates, and sinks
proc tree_cells {net} {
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
    return [list $buffers $gates $sinks]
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
    lassign [tree_cells [$bterm getNet]] buffers gates sinks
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
}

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
