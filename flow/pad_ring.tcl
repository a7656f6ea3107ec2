# pads in the order they stand on each side: north and south from west to east,
# east and west from south to north; supply names take the next free pad of that kind
set pad_sides {
    IO_WEST {
        IOVSS dsd_data[0] dsd_data[1] dsd_data[2] VDD VSS dsd_data[3] dsd_data[4]
        dsd_data[5] dsd_bclk VDD VSS clk rst_n IOVDD
    }
    IO_EAST {
        IOVSS IOVDD out_data[0] out_data[1] out_data[2] out_data[3] VDD VSS out_data[4]
        out_data[5] out_data[6] out_data[7] out_valid out_clk out_ready out_error IOVSS IOVDD
    }
    IO_SOUTH {
        IOVDD IOVSS ring_clk ring_rst_n ring_din ring_dout VDD VSS tck tms tdi tdo trst_n
        VDD VSS IOVDD IOVSS
    }
    IO_NORTH {
        IOVDD scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD scan_in[4] scan_in[5] scan_in[6]
        scan_in[7] test_mode scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3] VSS
        scan_out[4] scan_out[5] scan_out[6] scan_out[7] IOVSS
    }
}

set block [ord::get_db_block]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# supply pads by kind, taken in name order
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_pads [dict create]
foreach {kind master} $supply_masters {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    dict set supply_pads $kind [lsort -dictionary $names]
}

# signal pad of a port: the pad cell whose pad pin is on the port's net
proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 801 "port $port is not in the design"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    utl::error FLW 802 "port $port has no pad cell"
}

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

set placed {}
dict for {row tokens} $pad_sides {
    set pads {}
    foreach token $tokens {
        if {[dict exists $supply_pads $token]} {
            set left [dict get $supply_pads $token]
            if {![llength $left]} {
                utl::error FLW 803 "no $token pad left for $row"
            }
            lappend pads [lindex $left 0]
            dict set supply_pads $token [lrange $left 1 end]
        } else {
            lappend pads [pad_of_port $block $token]
        }
    }
    place_pads -row $row {*}$pads
    lappend placed {*}$pads
}
dict for {kind left} $supply_pads {
    if {[llength $left]} {
        utl::error FLW 804 "$kind pads without a place: $left"
    }
}

place_corners sg13g2_Corner

# fillers close the ring and keep supply pads apart
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
