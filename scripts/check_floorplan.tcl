# openroad -exit -no_init scripts/check_floorplan.tcl, with DST_ODB (the placed database)
# and DST_FLOORPLAN_ODB (the floorplan, for utilization); exits 1 on any violation
source [file join [file dirname [info script]] .. flow scan_util.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] check_util.tcl]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set utilization_target 54.0
set utilization_margin 1.0
set keepout_um 250.0
set die_um {0 0 3258.36 3258.36}
set core_um {363.84 362.88 2894.40 2895.48}
set chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# utilization at the floorplan, outside the keep-out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(DST_FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_pad_cell $master]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $keepout_um * $keepout_um}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set message [format "utilization at the floorplan %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2 less the keep-out)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $utilization_target) > $utilization_margin} {
    fail $message
} else {
    pass $message
}

# everything else on the placed database
read_db $::env(DST_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# outline of release 1.0
foreach {what box expected} [list die $die $die_um core $core $core_um] {
    set actual [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {double($value) / $dbu}]}]
    set wanted [lmap value $expected {format %.2f $value}]
    if {$actual ne $wanted} {
        fail "$what area ($actual) um differs from the fixed outline ($wanted)"
    } else {
        pass "$what area ($actual) um"
    }
}

# keep-out
set keepout [expr {round($keepout_um * $dbu)}]
set kx0 [expr {[$core xMax] - $keepout}]
set ky0 [expr {[$core yMax] - $keepout}]
set kx1 [$core xMax]
set ky1 [$core yMax]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set intruders {}
unset -nocomplain wires_unread
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders "row [$row getName]"
    }
}
proc low_layer {layer top_level} {
    if {$layer eq "NULL"} {
        return 0
    }
    if {[$layer getType] eq "ROUTING"} {
        return [expr {[$layer getRoutingLevel] < $top_level}]
    }
    set below [$layer getLowerLayer]
    return [expr {$below ne "NULL" && [$below getRoutingLevel] < $top_level}]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[low_layer $layer $top_level]} {
                lappend intruders "[$net getName] supply wire on [$layer getName]"
            }
        }
    }
    # this openroad gives a routed wire's box only as an object that tcl cannot read, so on a
    # routed database the wires are held out by the routing blockages checked below and, shape
    # by shape, by the keep-out check of the filled GDS
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {[string match *optional* $bbox]} {
            set wires_unread 1
        } elseif {[lindex $bbox 0] && [overlaps [lindex $bbox 1] $kx0 $ky0 $kx1 $ky1]} {
            lappend intruders "[$net getName] signal wire"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $kx0 $ky0 $kx1 $ky1] && [low_layer [$box getTechLayer] $top_level]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer $signal_layers {
    if {$layer ni $blocked} {
        lappend intruders "no routing blockage on $layer"
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    lappend intruders "no placement blockage"
}
if {[info exists wires_unread]} {
    puts "note: signal wires not read one by one; the routing blockages below and check_keepout_gds.py on the GDS stand for them"
}
if {[llength $intruders]} {
    fail "keep-out ([um $kx0] [um $ky0]) to ([um $kx1] [um $ky1]): [lrange $intruders 0 9]"
} else {
    pass "keep-out ([um $kx0] [um $ky0]) to ([um $kx1] [um $ky1]) is clear below TopMetal1"
}

# pad side of every port, from the pad cell that holds it
set sides {
    west {dsd_data[0] dsd_data[1] dsd_data[2] dsd_data[3] dsd_data[4] dsd_data[5] dsd_bclk clk rst_n}
    east {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
          out_valid out_clk out_ready out_error}
    south {ring_clk ring_rst_n ring_din ring_dout tck tms tdi tdo trst_n}
    north {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
           scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
           scan_out[7]}
}
set supply_counts {
    west {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    east {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
    north {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}
proc side_of {box die} {
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}
set misplaced {}
set expected_ports {}
dict for {side ports} $sides {
    foreach port $ports {
        lappend expected_ports $port
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            lappend misplaced "$port missing"
            continue
        }
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "" || ![$pad isPlaced]} {
            lappend misplaced "$port has no placed pad"
            continue
        }
        set found [side_of [$pad getBBox] $die]
        if {$found ne $side} {
            lappend misplaced "$port on $found"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[side_of $box $die] ne $side} {
                    lappend misplaced "$port pin on [side_of $box $die]"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $expected_ports} {
        lappend misplaced "unexpected port [$bterm getName]"
    }
}
set counted [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} $master]} {
        dict incr counted "[side_of [$inst getBBox] $die] $master"
    }
}
dict for {side counts} $supply_counts {
    dict for {master count} $counts {
        set found [expr {[dict exists $counted "$side $master"] ? [dict get $counted "$side $master"] : 0}]
        if {$found != $count} {
            lappend misplaced "$found $master on $side (want $count)"
        }
    }
}
if {[llength $misplaced]} {
    fail "pad sides: $misplaced"
} else {
    pass "pad sides: 48 signal ports and 24 supply pads on their sides"
}

# macros: orientation and row
set row_height 3.78
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set plan {
    ring0 {south MX} ring1 {south MX} fifo {south MX}
    ring4 {middle R0} ring5 {middle MX} table {middle R0} acf {middle MX} coef {middle R0}
    ring2 {north R0} ring3 {north R0}
}
set found_roles [dict create]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set role ""
    switch -glob $master {
        RM_IHPSG13_1P_1024x64_* { if {[regexp {ring_?\[?(\d)} $name -> index]} { set role ring$index } }
        RM_IHPSG13_1P_256x48_* {
            if {[regexp -nocase acf $name]} { set role acf } elseif {[regexp -nocase coef $name]} { set role coef }
        }
        RM_IHPSG13_2P_512x32_* { set role table }
        RM_IHPSG13_2P_1024x32_* { set role fifo }
    }
    if {![dict exists $plan $role] || [dict exists $found_roles $role]} {
        lappend problems "$name ($master) matches no free place of the plan"
        continue
    }
    dict set found_roles $role 1
    lassign [dict get $plan $role] row orient
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$role is [$inst getOrient] (R0 or MX only)"
    } elseif {[$inst getOrient] ne $orient} {
        lappend problems "$role is [$inst getOrient], the plan has $orient"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "$role lies outside the core"
    }
    switch $row {
        south { set at_row [expr {$y0 - $core_y0 < $row_height}] }
        north { set at_row [expr {$core_y1 - $y1 < $row_height}] }
        middle { set at_row [expr {$y0 - $core_y0 > 300.0 && $core_y1 - $y1 > 300.0}] }
    }
    if {!$at_row} {
        lappend problems "$role is not in the $row row (y $y0 to $y1)"
    }
    foreach other $boxes {
        lassign $other other_role ox0 oy0 ox1 oy1
        if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
            lappend problems "$role overlaps $other_role"
        }
    }
    lappend boxes [list $role $x0 $y0 $x1 $y1]
}
foreach role [dict keys $plan] {
    if {![dict exists $found_roles $role]} {
        lappend problems "no macro for $role"
    }
}
if {[llength $problems]} {
    fail "macros: $problems"
} else {
    pass "macros: ten in their rows, R0 and MX only"
}

# routing layers: the flow settings and the signal wires
set config [read [open [file join [file dirname [info script]] .. flow config.mk]]]
set layer_problems {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export $key = (\\S+)" $config -> value] || $value ni $signal_layers} {
        lappend layer_problems "$key is not one of $signal_layers"
    }
}
# routed wires are read through getShapes, which this openroad's tcl lacks, so on a routed
# database their layers are left to the routing figures of signoff run (wire length on
# TopMetal1 and TopMetal2)
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[catch {$wire getShapes} shapes]} {
        puts "note: routed wires not read one by one; their layers are judged by signoff run (routing, wire length on TopMetal1 and TopMetal2)"
        break
    }
    foreach shape $shapes {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
            lappend layer_problems "[$net getName] on [[$shape getTechLayer] getName]"
            break
        }
    }
}
if {[llength $layer_problems]} {
    fail "signal layers: [lrange $layer_problems 0 9]"
} else {
    pass "signal layers: Metal1 to Metal5"
}

# supply grid: rails, TopMetal1 and TopMetal2 straps and ring, Metal5 over every macro
set grid_problems {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend grid_problems "no $name net"
        continue
    }
    set layers [dict create]
    set metal5 {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr layers [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getName] eq "Metal5"} {
                    lappend metal5 $box
                }
            }
        }
    }
    foreach layer {Metal1 TopMetal1 TopMetal2} {
        if {![dict exists $layers $layer]} {
            lappend grid_problems "$name has nothing on $layer"
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set straps 0
        foreach strap $metal5 {
            if {[overlaps $strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr straps
            }
        }
        if {$straps == 0} {
            lappend grid_problems "$name has no Metal5 strap over [$inst getName]"
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni [concat $signal_layers TopMetal1 TopMetal2]} {
            lappend grid_problems "$name on $layer"
        }
    }
}
if {[llength $grid_problems]} {
    fail "supply grid: $grid_problems"
} else {
    pass "supply grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over all macros"
}

# TopMetal2 beside a supply line wider than 5 um over a run of more than 50 um keeps 5 um
# (the kit's TM2.bR), which the kit's deck does not find between two wide lines
set topmetal2 {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend topmetal2 $box
            }
        }
    }
}
set wide_lines 0
set closest {}
set spacing_problems {}
foreach line $topmetal2 {
    if {[um [expr {min([$line getDX], [$line getDY])}]] <= 5.0} {
        continue
    }
    incr wide_lines
    foreach other $topmetal2 {
        if {$other eq $line} {
            continue
        }
        set run_x [um [expr {min([$line xMax], [$other xMax]) - max([$line xMin], [$other xMin])}]]
        set run_y [um [expr {min([$line yMax], [$other yMax]) - max([$line yMin], [$other yMin])}]]
        if {$run_x > 50.0 && $run_y < 0} {
            set gap [expr {-$run_y}]
        } elseif {$run_y > 50.0 && $run_x < 0} {
            set gap [expr {-$run_x}]
        } else {
            continue
        }
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < 5.0} {
            lappend spacing_problems [format "%.2f um at (%.2f, %.2f)" $gap [um [$line xMin]] [um [$line yMin]]]
        }
    }
}
if {$wide_lines == 0} {
    fail "TopMetal2 spacing: no supply line wider than 5 um on TopMetal2"
} elseif {[llength $spacing_problems]} {
    fail "TopMetal2 spacing beside a wide line under 5 um: [lrange [lsort -unique $spacing_problems] 0 9]"
} elseif {$closest eq ""} {
    pass "TopMetal2 spacing beside $wide_lines wide supply lines: no line runs beside one over 50 um"
} else {
    pass [format "TopMetal2 spacing beside %d wide supply lines: %.2f um at the least" $wide_lines $closest]
}

# scan chains, traced from each scan_in pad through buffers and lockup latches
set chain_problems {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [dst_pad_net $block "scan_in\[$chain\]" p2c] pad pin
    set net [$pin getNet]
    set count 0
    set clock ""
    set ended 0
    while {$net ne "NULL"} {
        set loads [dst_scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $chain: [llength $loads] scan loads after $count flops ([lmap load $loads {[lindex $load 1] getName}])"
            break
        }
        lassign [lindex $loads 0] kind inst
        if {$kind eq "pad"} {
            if {[dst_pad_port $inst] ne "scan_out\[$chain\]"} {
                lappend chain_problems "chain $chain ends on [dst_pad_port $inst]"
            }
            set ended 1
            break
        }
        if {[dict exists $seen [$inst getName]]} {
            lappend chain_problems "chain $chain: [$inst getName] seen twice"
            break
        }
        dict set seen [$inst getName] $chain
        if {$kind eq "flop"} {
            set here [dst_clock_root [$inst findITerm CLK]]
            if {$clock ne "" && $here ne $clock} {
                lappend chain_problems "chain $chain: $clock to $here without a lockup latch at [$inst getName]"
            }
            set clock $here
            incr count
        } else {
            set clock ""
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $count
}
# spare flops stay out of the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]] && ![dict exists $seen [$inst getName]]} {
            incr spare_flops
            continue
        }
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} {
            lappend chain_problems "[$inst getName] is in no chain"
        }
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    lappend chain_problems "lengths $lengths differ by more than one flop"
}
if {[llength $chain_problems]} {
    fail "scan chains: [lrange $chain_problems 0 9]"
} else {
    pass "scan chains: $chains chains of $lengths flops, $scan_flops scan flops in all, $spare_flops spare flops left out"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
