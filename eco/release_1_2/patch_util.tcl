# netlist edits of a metal-only patch on a routed database: spare gates taken into the
# logic, loads moved between nets, revision bits moved within their tie pairs. Every net
# whose pins change is kept in ::patch_nets, every spare taken in ::patch_spares.

set ::patch_util_dir [file dirname [info script]]
set ::patch_nets {}
set ::patch_spares {}
set ::patch_table {}

proc patch_supply {iterm} {
    return [expr {[$iterm getSigType] in {POWER GROUND}}]
}

proc patch_block {} {
    return [ord::get_db_block]
}

proc patch_find_inst {name} {
    set inst [[patch_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "patch: no instance $name"
    }
    return $inst
}

proc patch_find_iterm {inst_name pin} {
    set iterm [[patch_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 902 "patch: no pin $inst_name/$pin"
    }
    return $iterm
}

# the net on a pin of an instance, such as a register's output
proc patch_pin_net {inst_name pin} {
    set net [[patch_find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 903 "patch: $inst_name/$pin is open"
    }
    return $net
}

proc patch_touch {net} {
    if {[lsearch -exact $::patch_nets [$net getName]] < 0} {
        lappend ::patch_nets [$net getName]
    }
}

# odb refuses to change the pins of a dont_touch instance or net, so the flags are lifted
# around the edit
proc patch_connect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        patch_touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        patch_touch $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc patch_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc patch_center_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [patch_pin_center $iterm] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# mean place of the pins that a new gate joins
proc patch_center {nets} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [patch_pin_center $iterm] px py
                incr x $px
                incr y $py
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 904 "patch: no pins to place a gate by"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a spare is free while it is unused by this patch, its inputs are on its group's tie nets
# and its outputs are open
proc patch_spare_free {inst} {
    if {[lsearch -exact $::patch_spares [$inst getName]] >= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[patch_supply $iterm]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp {^spare_\d+_(lo|hi)_\d+$} [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Metal2 wires of the base in bins of 20 um, read once; a spare whose output pin lies under
# other nets' Metal2 over its whole length cannot be reached without moving those wires
set ::patch_bins {}
proc patch_metal2_bins {} {
    if {[dict size $::patch_bins]} {
        return
    }
    source [file join $::patch_util_dir wire_order.tcl]
    set bin [expr {20 * [[patch_block] getDbUnitsPerMicron]}]
    foreach net [[patch_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach path [dst_wire_paths $wire] {
            set layer [lindex $path 0 1]
            if {[$layer getName] ne "Metal2"} {
                continue
            }
            set points [lsearch -all -inline -index 0 [lrange $path 1 end] POINT]
            if {[llength $points] != 2} {
                continue
            }
            set half [expr {[$layer getWidth] / 2}]
            lassign [lindex $points 0] - x0 y0
            lassign [lindex $points 1] - x1 y1
            set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] [$net getName]]
            for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
                for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                    dict lappend ::patch_bins $bx,$by $box
                }
            }
        }
    }
}

proc patch_output_covered {inst} {
    patch_metal2_bins
    set dbu [[patch_block] getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set clearance [expr {round(0.3 * $dbu)}]
    set room [expr {round(0.45 * $dbu)}]
    # the spare's own tie nets are routed again when it is taken
    set ties {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ties [[$iterm getNet] getName]
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set vertical [expr {[$pin dy] >= [$pin dx]}]
        set key [expr {([$pin xMin] + [$pin xMax]) / 2 / $bin}],[expr {([$pin yMin] + [$pin yMax]) / 2 / $bin}]
        set covered {}
        if {[dict exists $::patch_bins $key]} {
            foreach box [dict get $::patch_bins $key] {
                lassign $box x0 y0 x1 y1 owner
                if {$owner in $ties} {
                    continue
                }
                # a wire covers the pin where it leaves no room across it for a via
                if {$vertical} {
                    if {[$pin dx] - (min($x1, [$pin xMax]) - max($x0, [$pin xMin])) >= $room} {
                        continue
                    }
                    lappend covered [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
                } else {
                    if {[$pin dy] - (min($y1, [$pin yMax]) - max($y0, [$pin yMin])) >= $room} {
                        continue
                    }
                    lappend covered [list [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
                }
            }
        }
        # some part of the pin must stay clear of every other wire
        set at [expr {$vertical ? [$pin yMin] : [$pin xMin]}]
        set end [expr {$vertical ? [$pin yMax] : [$pin xMax]}]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span from to
            if {$from > $at} {
                break
            }
            set at [expr {max($at, $to)}]
        }
        if {$at >= $end} {
            return 1
        }
    }
    return 0
}

# nearest free spare of a master to a place, by query over the spare groups, whose output
# can be reached
proc patch_nearest_spare {master place} {
    lassign $place x y
    set best ""
    set best_distance 0
    foreach inst [[patch_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {![patch_spare_free $inst] || [patch_output_covered $inst]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 905 "patch: no free spare $master"
    }
    return $best
}

# a spare gate takes the given input nets and drives a new net; returns that net
proc patch_gate {role master inputs output} {
    set input_nets [dict values $inputs]
    set place [patch_center $input_nets]
    set inst [patch_nearest_spare $master $place]
    lappend ::patch_spares [$inst getName]
    set out_net [odb::dbNet_create [patch_block] $output]
    if {$out_net eq "NULL"} {
        utl::error FLW 906 "patch: net $output exists"
    }
    dict for {pin net} $inputs {
        patch_connect [patch_find_iterm [$inst getName] $pin] $net
    }
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_pin [[$iterm getMTerm] getName]
            patch_connect $iterm $out_net
        }
    }
    $inst setDoNotTouch 1
    lappend ::patch_table [list [$inst getName] $master $role $output $out_pin $place]
    return $out_net
}

# a spare buffer or gate as delay ahead of load pins: it takes their net and drives them
# through a new net; placed by the loads
proc patch_delay {role master input_pins net loads load_pin output} {
    set load_terms [lmap load $loads {patch_find_iterm $load $load_pin}]
    lassign [patch_center_of $load_terms] x y
    set inst [patch_nearest_spare $master [list $x $y]]
    lappend ::patch_spares [$inst getName]
    set out_net [odb::dbNet_create [patch_block] $output]
    if {$out_net eq "NULL"} {
        utl::error FLW 906 "patch: net $output exists"
    }
    foreach pin $input_pins {
        patch_connect [patch_find_iterm [$inst getName] $pin] $net
    }
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_pin [[$iterm getMTerm] getName]
            patch_connect $iterm $out_net
        }
    }
    foreach iterm $load_terms {
        patch_connect $iterm $out_net
    }
    $inst setDoNotTouch 1
    lappend ::patch_table [list [$inst getName] $master $role $output $out_pin [list $x $y]]
    return $out_net
}

# a load pin moved from its net to another
proc patch_move_load {inst_name pin net} {
    patch_connect [patch_find_iterm $inst_name $pin] $net
}

# a revision bit set to a value by moving its net to the tie cell that gives it; the other
# cell's output keeps a net of its own, as synthesis leaves it
proc patch_revision_bit {pair value} {
    set high [patch_find_iterm $pair.u_tiehi L_HI]
    set low [patch_find_iterm $pair.u_tielo L_LO]
    if {$value} {
        set from $low
        set to $high
        set spare_name $pair.low
    } else {
        set from $high
        set to $low
        set spare_name $pair.high
    }
    set bit_net [$from getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        utl::error FLW 907 "patch: $pair is not driving its bit from the [expr {$value ? "tielo" : "tiehi"}]"
    }
    set open_net [$to getNet]
    patch_connect $to NULL
    if {$open_net ne "NULL" && [llength [$open_net getITerms]] == 0} {
        set ::patch_nets [lsearch -all -inline -not -exact $::patch_nets [$open_net getName]]
        odb::dbNet_destroy $open_net
    }
    patch_connect $from NULL
    patch_connect $to $bit_net
    set spare_net [[patch_block] findNet $spare_name]
    if {$spare_net eq "NULL"} {
        set spare_net [odb::dbNet_create [patch_block] $spare_name]
    }
    patch_connect $from $spare_net
    set inst [$to getInst]
    lappend ::patch_table [list [$inst getName] [[$inst getMaster] getName] "revision bit $value" \
        [$bit_net getName] [[$to getMTerm] getName] [patch_pin_center $to]]
}

# list of the spares used, pin by pin, for the spare check; and the table of every cell
# that the patch connected, with the distance from it to the farthest load of its output
proc patch_report {file} {
    set dbu [[patch_block] getDbUnitsPerMicron]
    set stream [open $file w]
    puts $stream "instance,master,role,pin,net"
    set lines {}
    foreach name $::patch_spares {
        set inst [patch_find_inst $name]
        foreach iterm [$inst getITerms] {
            if {[patch_supply $iterm]} {
                continue
            }
            set net [$iterm getNet]
            regsub {^spare_\d+_} $name "" role
            puts $stream [join [list $name [[$inst getMaster] getName] $role [[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]] ,]
        }
    }
    close $stream
    puts [format "%-22s %-16s %-28s %-40s %8s" spare master role net "load um"]
    foreach row $::patch_table {
        lassign $row name master role net pin place
        set driver [patch_find_iterm $name $pin]
        lassign [patch_pin_center $driver] dx dy
        set farthest 0
        foreach iterm [[$driver getNet] getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            lassign [patch_pin_center $iterm] lx ly
            set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
            if {$distance > $farthest} {
                set farthest $distance
            }
        }
        puts [format "%-22s %-16s %-28s %-40s %8.1f" $name $master $role $net $farthest]
    }
}
