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
                lappend nets [[$sink findITerm X] getNet]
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

# registers on the paths of ports: those that capture from an input pad and those that
# launch into an output pad through buffers and inverters
proc dst_port_registers {block ports} {
    set registers {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [dst_pad_net $block $port p2c] pad pin
            lappend registers {*}[dst_loading_registers [list [$pin getNet]]]
            continue
        }
        lassign [dst_pad_net $block $port c2p] pad pin
        set driver [dst_driver [$pin getNet]]
        while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            set driver [dst_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
            lappend registers [[$driver getInst] getName]
        }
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
