# shared by scan replacement, scan stitching and the floorplan check

# driver of a net, as an iterm, or NULL
proc dst_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# port behind a pad input pin, or ""
proc dst_pad_port {inst} {
    set pad [$inst findITerm pad]
    if {$pad eq "NULL" || [$pad getNet] eq "NULL"} {
        return ""
    }
    foreach bterm [[$pad getNet] getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# the clock port that reaches a pin, through pads, buffers, inverters, delay cells, clock
# gates and dividers
proc dst_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [dst_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn { return [dst_pad_port $inst] }
            sg13g2_*buf* - sg13g2_inv* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
            sg13g2_*lgcp* - sg13g2_*df* { set iterm [$inst findITerm CLK] }
            default { return "" }
        }
    }
    return ""
}

# a register clocked on the falling edge: an odd count of inverters on its clock path
proc dst_falling_edge {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [dst_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_*buf* $master]} {
            break
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return $inverted
}

# source of a data pin through buffers: a register's instance, a port, or ""
proc dst_data_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [dst_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_IOPadIn { return "port:[dst_pad_port $inst]" }
            sg13g2_buf* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
            sg13g2_*df* - sg13g2_dl* { return $inst }
            default { return "" }
        }
    }
    return ""
}

# registers and their scan twins
proc dst_scan_twins {} {
    return {
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }
}

# inputs that no clock times; their first flops are synchronizers
proc dst_async_ports {} {
    return {dsd_data[0] dsd_data[1] dsd_data[2] dsd_data[3] dsd_data[4] dsd_data[5] dsd_bclk out_ready}
}

# a synchronizer's first stage takes its data from another clock or an asynchronous input
proc dst_is_first_stage {inst} {
    set source [dst_data_source [$inst findITerm D]]
    if {$source eq ""} {
        return 0
    }
    if {[string match port:* $source]} {
        return [expr {[string range $source 5 end] in [dst_async_ports]}]
    }
    set here [dst_clock_root [$inst findITerm CLK]]
    set there [dst_clock_root [$source findITerm [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]]]
    return [expr {$here ne "" && $there ne "" && $here ne $there}]
}

# net of the port behind a pad's core-side pin
proc dst_pad_net {block port pin} {
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [list $inst [$inst findITerm $pin]]
        }
    }
    utl::error FLW 831 "port $port has no pad"
}
