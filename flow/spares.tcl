# spare groups for metal-only changes, created after the scan stitch so that no chain takes
# their flop; one group per 200 um square of logic, then more until every row has one
# within 140 um, so that every cell has one within 150 um
global group_width group_height row_height margin obstacles points targets given_up

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pitch [expr {round(200.0 * $dbu)}]
set reach_limit [expr {140.0 * $dbu}]
set grid [expr {round(10.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# four rows of at most 18.24 um, the width of the flop, so that a group also fits the 20 um
# of rows in a 40 um channel between two macro halos
set group_rows {
    {dff sg13g2_sdfrbp_1}
    {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_4 and2 sg13g2_and2_1 or2 sg13g2_or2_1}
    {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
     inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1}
    {tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tielo_3 sg13g2_tielo tiehi_0 sg13g2_tiehi}
}
set group_width [expr {round(18.24 * $dbu)}]
set group_height [expr {4 * $row_height}]

# places a group must stay clear of: macros with their halo, and the keep-out with as much
set margin [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set obstacles [list [list [expr {[$core xMax] - $keepout - $margin}] [expr {[$core yMax] - $keepout - $margin}] \
    [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc group_box {x y} {
    return [list [expr {$x - $::group_width / 2}] [expr {$y - $::group_height / 2}] \
        [expr {$x + $::group_width / 2}] [expr {$y + $::group_height / 2}]]
}

proc group_clear {x y} {
    lassign [group_box $x $y] x0 y0 x1 y1
    set core [[ord::get_db_block] getCoreArea]
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

# a point moved into the middle of the free span around it, across x and then y, so that a
# group can stand in a channel just wide enough for it
proc centred {x y} {
    set core [[ord::get_db_block] getCoreArea]
    foreach axis {0 1} {
        lassign [group_box $x $y] x0 y0 x1 y1
        set low [expr {$axis ? [$core yMin] : [$core xMin]}]
        set high [expr {$axis ? [$core yMax] : [$core xMax]}]
        set here [expr {$axis ? $y : $x}]
        foreach box $::obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$axis == 0 && ($y1 <= $by0 || $y0 >= $by1)} {
                continue
            }
            if {$axis == 1 && ($x1 <= $bx0 || $x0 >= $bx1)} {
                continue
            }
            set from [expr {$axis ? $by0 : $bx0}]
            set to [expr {$axis ? $by1 : $bx1}]
            if {$to <= $here} {
                set low [expr {max($low, $to)}]
            } elseif {$from >= $here} {
                set high [expr {min($high, $from)}]
            }
        }
        set half [expr {($axis ? $::group_height : $::group_width) / 2}]
        if {$high - $low >= 2 * $half} {
            set here [expr {round(min(max($here, $low + $half), $high - $half))}]
        }
        if {$axis} {
            set y $here
        } else {
            set x $here
        }
    }
    return [list $x $y]
}

# logic regions by query: standard cells binned by the group pitch
set bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bin [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend bins $bin [list $x $y]
}

# the reach is held on every row, not only where logic stood at global placement: the tree,
# hold repair and the ECO put buffers into rows that were empty then, and in two passes the
# farthest of them stood 230 and 175 um from a group
proc in_obstacle {x y} {
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            return 1
        }
    }
    return 0
}
set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $grid / 2}]} {$x < [$box xMax]} {incr x $grid} {
        if {![in_obstacle $x $y]} {
            lappend points [list $x $y]
        }
    }
}

# the clear grid point nearest to (x, y), among the row points
proc clear_point_near {x y} {
    set best ""
    set best_distance inf
    foreach point $::points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        lassign [centred $px $py] px py
        if {[group_clear $px $py]} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

set targets {}
foreach bin [lsort -dictionary [dict keys $bins]] {
    set cells [dict get $bins $bin]
    if {[llength $cells] < 50} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach cell $cells {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    lassign [centred $x $y] x y
    if {![group_clear $x $y]} {
        lassign [clear_point_near $x $y] x y
    }
    if {$x ne ""} {
        lappend targets [list $x $y]
    }
}

# groups at the row point farthest from any group until every point has one within reach;
# a point that no clear place can reach is given up and reported
proc farthest_point {} {
    set worst ""
    set worst_distance -1
    foreach point $::points {
        if {[dict exists $::given_up $point]} {
            continue
        }
        lassign $point px py
        set nearest inf
        foreach target $::targets {
            set distance [expr {hypot([lindex $target 0] - $px, [lindex $target 1] - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
                if {$nearest <= $worst_distance} {
                    break
                }
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $point
        }
    }
    return [list $worst $worst_distance]
}
set given_up [dict create]
set added 0
while {1} {
    lassign [farthest_point] worst worst_distance
    if {$worst_distance <= $reach_limit || $added >= 100} {
        break
    }
    set target [clear_point_near {*}$worst]
    if {$target eq "" || $target in $targets} {
        dict set given_up $worst 1
        continue
    }
    lappend targets $target
    incr added
}
utl::info FLW 881 [format "spare groups: %d, %d of them added for reach; farthest row point %.0f um from a group, %d row points out of reach" \
    [llength $targets] $added [expr {$worst_distance / $dbu}] [dict size $given_up]]

# group cells, their inputs on the group's own ties: the flop's clock, data, scan data and
# scan enable low, its reset inactive, every gate input low, at most 8 pins on a tie
proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}
set group 0
foreach target [lsort -integer -index 0 [lsort -integer -index 1 $targets]] {
    lassign [group_box {*}$target] x0 y0
    set row_y [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height + 3) * $row_height}]
    set cells [dict create]
    foreach row $group_rows {
        set cell_x $x0
        foreach {role master_name} $row {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$role]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            dict set cells $role $inst
            incr cell_x [[$inst getMaster] getWidth]
        }
        incr row_y -$row_height
    }

    set low_pins {}
    set high_pins {}
    dict for {role inst} $cells {
        if {[string match tie* $role]} {
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "RESET_B"} {
                lappend high_pins [$inst findITerm [$mterm getName]]
            } else {
                lappend low_pins [$inst findITerm [$mterm getName]]
            }
        }
    }
    foreach {kind pins port} [list lo $low_pins L_LO hi $high_pins L_HI] {
        set ties [lsort -dictionary [lsearch -all -inline [dict keys $cells] tie${kind}_*]]
        if {[llength $pins] > 8 * [llength $ties]} {
            utl::error FLW 882 "spare group $group: [llength $pins] pins for [llength $ties] tie$kind cells"
        }
        set index 0
        foreach role $ties {
            set net [spare_net spare_${group}_${kind}_$index]
            [[dict get $cells $role] findITerm $port] connect $net
            foreach pin [lrange $pins [expr {8 * $index}] [expr {8 * $index + 7}]] {
                $pin connect $net
            }
            $net setDoNotTouch 1
            incr index
        }
    }
    dict for {role inst} $cells {
        if {$role ne "dff"} {
            $inst setDoNotTouch 1
        }
    }
    incr group
}
source $::env(DST_ROOT)/flow/supplies.tcl
dst_global_connect
