# port registers and clock branches, shared by the clock-tree stage and the stage timing report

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
                # the tree builder's dummy loads drive no net
                set output [[$sink findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [lsort -unique $found]
}

# ports with registers at each clock
proc dst_port_groups {} {
    return {
        clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
             out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
             out_valid out_error out_clk}
        ring_clk {ring_din ring_dout}
        tck {tms tdi tdo}
    }
}

# registers that launch into pins, back through combinational cells: the scan outputs leave
# through the AND gate that holds them low outside test, and the tdo pad also has an enable
proc dst_launching_registers {iterms} {
    set found {}
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $iterms]} {incr depth} {
        set inputs {}
        foreach iterm $iterms {
            set driver [dst_driver [$iterm getNet]]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isPad] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found [$inst getName]
                continue
            }
            if {[$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend inputs $input
                }
            }
        }
        set iterms $inputs
    }
    if {[llength $iterms]} {
        utl::warn FLW 893 "register search stopped eight cells back with [llength $iterms] pins left, such as [[[lindex $iterms 0] getInst] getName]"
    }
    return $found
}

# registers that capture from a net, forward through combinational cells, such as the TAP's
# state and shift registers behind tms and tdi
proc dst_capturing_registers {net} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set outputs {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set master [$inst getMaster]
                if {![$load isInputSignal] || [$master isPad] || [$master isBlock]
                        || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend found [$inst getName]
                    continue
                }
                if {[$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
            }
        }
        set nets $outputs
    }
    if {[llength $nets]} {
        utl::warn FLW 894 "register search stopped eight cells forward with [llength $nets] nets left, such as [[lindex $nets 0] getName]"
    }
    return $found
}

# registers on the paths of ports: those that capture from an input pad and those that
# launch into an output pad's data or enable pin
proc dst_port_registers {block ports} {
    set registers {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [dst_pad_net $block $port p2c] pad pin
            lappend registers {*}[dst_capturing_registers [$pin getNet]]
            continue
        }
        lassign [dst_pad_net $block $port c2p] pad pin
        set pins [list $pin]
        set enable [$pad findITerm c2p_en]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
            lappend pins $enable
        }
        lappend registers {*}[dst_launching_registers $pins]
    }
    return [lsort -unique $registers]
}

# the clock gate whose branch holds a clock pin, or NULL
proc dst_gate_above {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [dst_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            return $inst
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return NULL
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}
