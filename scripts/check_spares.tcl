# openroad -exit -no_init scripts/check_spares.tcl, with DST_ODB (the final database) and
# optionally DST_PATCH_SPARES (the spares a patch uses, a CSV instance,master,role,pin,net with
# one row per signal pin, an empty net for an open pin); exits 1 on any miss and on a database
# without spare groups
source [file join [file dirname [info script]] check_util.tcl]

set min_groups 100
set min_share_pct 1.0
set max_share_pct 2.5
set reach_limit_um 150.0
set tie_fanout 8

# gates and flop of a group, by role
set roles {
    nand2_0 sg13g2_nand2_1  nand2_1 sg13g2_nand2_1
    nor2_0  sg13g2_nor2_1   nor2_1  sg13g2_nor2_1
    inv_0   sg13g2_inv_2    inv_1   sg13g2_inv_2
    and2    sg13g2_and2_1   or2     sg13g2_or2_1
    xor2    sg13g2_xor2_1   mux2    sg13g2_mux2_1
    a21oi   sg13g2_a21oi_1  o21ai   sg13g2_o21ai_1
    buf     sg13g2_buf_4    dff     sg13g2_sdfrbp_1
}
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}
set tie_nets {tielo lo tiehi hi}
set tie_pins {tielo L_LO tiehi L_HI}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc config_value {name} {
    set path [file join [file dirname [info script]] .. flow config.mk]
    if {![file exists $path]} {
        puts "FAIL no $path"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $text -> value] || ![string is double -strict $value]} {
        puts "FAIL no $name in $path"
        exit 1
    }
    return $value
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# problems are counted by kind and the first few of each kind are named
proc problem {kind text} {
    global problems
    dict lappend problems $kind $text
}

proc verdict {kind message} {
    global problems
    if {![dict exists $problems $kind]} {
        pass $message
        return
    }
    set list [dict get $problems $kind]
    set more [expr {[llength $list] > 5 ? " and [expr {[llength $list] - 5}] more" : ""}]
    fail "$message: [join [lrange $list 0 4] {; }]$more"
}

# the patch's list of used spares, by instance: master, role and the net of each pin
proc read_patch {path} {
    if {![file exists $path]} {
        puts "FAIL no list of used spares $path (DST_PATCH_SPARES)"
        exit 1
    }
    set file [open $path]
    set lines [split [string map {"\r" ""} [read $file]] "\n"]
    close $file
    if {[lindex $lines 0] ne "instance,master,role,pin,net"} {
        puts "FAIL $path: the header is not instance,master,role,pin,net"
        exit 1
    }
    set patch [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line ,]
        lassign $fields name master role pin net
        if {[llength $fields] != 5 || [regexp {[\s"]} $line] || $name eq "" || $master eq "" || $role eq "" || $pin eq ""} {
            puts "FAIL $path line $number unreadable: $line"
            exit 1
        }
        if {[dict exists $patch $name pins $pin]} {
            puts "FAIL $path line $number: $name/$pin listed twice"
            exit 1
        }
        if {[dict exists $patch $name] && [list [dict get $patch $name master] [dict get $patch $name role]] ne [list $master $role]} {
            puts "FAIL $path line $number: $name listed with another master or role"
            exit 1
        }
        dict set patch $name master $master
        dict set patch $name role $role
        dict set patch $name pins $pin $net
    }
    return $patch
}

set patch [dict create]
set patch_path ""
if {[info exists ::env(DST_PATCH_SPARES)]} {
    set patch_path $::env(DST_PATCH_SPARES)
    set patch [read_patch $patch_path]
}

set keepout_um [config_value KEEPOUT_UM]
set halo_um [config_value MACRO_HALO_UM]
if {![info exists ::env(DST_ODB)] || ![file exists $::env(DST_ODB)]} {
    puts "FAIL no database (DST_ODB)"
    exit 1
}
read_db $::env(DST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set problems [dict create]

# standard cells: core cells without fill, decap and tap cells; macros and pads stay out
set groups [dict create]
set cells {}
set cell_area 0.0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || [is_pad_cell $master]
        || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group role]} {
        dict set groups $group $role $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        set box [$inst getBBox]
        lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [dict size $groups]
if {$count == 0} {
    puts "FAIL no spare groups (spare_<k>_*) in $::env(DST_ODB)"
    exit 1
}
set message "spare groups: $count (at least $min_groups)"
if {$count < $min_groups} {
    fail $message
} else {
    pass $message
}

# cells of each group
set tie_count 0
set tie_load_max 0
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set ties {tielo 0 tiehi 0}
    dict for {role inst} $members {
        set master [[$inst getMaster] getName]
        if {[dict exists $roles $role]} {
            if {$master ne [dict get $roles $role]} {
                problem mix "[$inst getName] is $master instead of [dict get $roles $role]"
            }
        } elseif {[regexp {^(tielo|tiehi)_\d+$} $role -> kind]} {
            if {$master ne [dict get $tie_masters $kind]} {
                problem mix "[$inst getName] is $master instead of [dict get $tie_masters $kind]"
            }
            dict incr ties $kind
            incr tie_count
        } else {
            problem mix "[$inst getName] ($master) has no role in a group"
        }
        if {![$inst isPlaced]} {
            problem placed "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {($role ne "dff" || $patch_path ne "") && ![dict exists $patch [$inst getName]] && ![$inst isDoNotTouch]} {
            problem touch [$inst getName]
        }
    }
    foreach role [dict keys $roles] {
        if {![dict exists $members $role]} {
            problem mix "spare_${group}_$role missing"
        }
    }
    dict for {kind found} $ties {
        if {$found == 0} {
            problem mix "group $group has no $kind"
        }
    }

    # tie nets: driven by one tie of the group, loads only in the group
    dict for {role inst} $members {
        if {![regexp {^(tielo|tiehi)_(\d+)$} $role -> kind index] || [[$inst getMaster] getName] ne [dict get $tie_masters $kind]
            || [dict exists $patch [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm [dict get $tie_pins $kind]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set expected "spare_${group}_[dict get $tie_nets $kind]_$index"
        if {[$net getName] ne $expected} {
            problem tie "[$inst getName] drives [$net getName] instead of $expected"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            incr loads
            if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
                problem tie "[$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] outside group $group"
            }
        }
        if {[llength [$net getBTerms]]} {
            problem tie "[$net getName] reaches a port"
        }
        if {$loads > $tie_fanout} {
            problem tie "[$net getName] has $loads loads"
        }
        set tie_load_max [expr {max($tie_load_max, $loads)}]
    }

    # inputs tied, RESET_B high and every other input low; outputs open
    foreach role [dict keys $roles] {
        if {![dict exists $members $role]} {
            continue
        }
        set inst [dict get $members $role]
        if {[dict exists $patch [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin "[$inst getName]/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    problem pins "$pin drives [$net getName]"
                }
                continue
            }
            set kind [expr {[$mterm getName] eq "RESET_B" ? "tiehi" : "tielo"}]
            if {$net eq "NULL"} {
                problem pins "$pin is open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]]
                || ![regexp "^spare_${group}_${kind}_\\d+\$" [$driver getName]]
                || [[$driver getMaster] getName] ne [dict get $tie_masters $kind]} {
                problem pins "$pin is on [$net getName], not on a $kind of group $group"
            }
        }
    }
}
set mix [dict create]
foreach {role master} $roles {
    dict incr mix [string range $master 7 end]
}
set mix [join [lmap {master number} $mix {expr {$number > 1 ? "$number $master" : $master}}] ", "]
verdict mix "cell mix: every group holds $mix and at least one tielo and one tiehi ($tie_count ties in all)"
verdict tie "tie nets: each drives at most $tie_fanout pins of its own group (largest $tie_load_max)"
verdict pins "pins: every input on a tie of its own group (RESET_B high, the rest low), every output open"
if {$patch_path eq ""} {
    verdict touch "dont_touch on every spare gate and tie"
} else {
    verdict touch "dont_touch on every unused spare, the flops among them, and on every tie"
}
verdict placed "every spare cell placed"

# used spares: each pin on the net of the list, or open where the list leaves the net empty
if {$patch_path ne ""} {
    set used 0
    set touched 0
    dict for {name listed} $patch {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(\d+)_(.+)$} $name -> group role]} {
            problem unknown $name
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $listed master]} {
            problem patch "$name is $master, listed as [dict get $listed master]"
        }
        if {$role ne [dict get $listed role]} {
            problem patch "$name has the role $role, listed as [dict get $listed role]"
        }
        incr used
        incr touched [$inst isDoNotTouch]
        set pins [dict get $listed pins]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            set actual [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
            if {![dict exists $pins $pin]} {
                problem patch "$name/$pin ($actual) not listed"
                continue
            }
            set wanted [dict get $pins $pin]
            set wanted [expr {$wanted eq "" ? "open" : "on $wanted"}]
            if {$actual ne $wanted} {
                problem patch "$name/$pin is $actual, listed $wanted"
            }
            dict unset pins $pin
        }
        foreach pin [dict keys $pins] {
            problem patch "$name has no pin $pin"
        }
    }
    verdict unknown "used spares: every instance of $patch_path a spare cell of the database"
    verdict patch "used spares: $used cells, each pin as $patch_path lists it ($touched of them dont_touch)"
}

# area
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set message [format "spare area %.2f%% of the standard-cell area (%.0f of %.0f um2 in core cells without fill, decap and tap cells; %.1f to %.1f%%)" \
    $share $spare_area $cell_area $min_share_pct $max_share_pct]
if {$share < $min_share_pct || $share > $max_share_pct} {
    fail $message
} else {
    pass $message
}

# group boxes and centres
set centres {}
set boxes [dict create]
foreach group [dict keys $groups] {
    set x0 ""
    dict for {role inst} [dict get $groups $group] {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# reach: the nearest group of each cell is among the groups within the nearest distance
# from its bucket's centre plus the bucket's diagonal
set bucket [expr {25.0 * $dbu}]
set diagonal [expr {$bucket * sqrt(2.0)}]
set by_bucket [dict create]
foreach cell $cells {
    lassign $cell name x y
    dict lappend by_bucket [list [expr {int(($x - [$core xMin]) / $bucket)}] [expr {int(($y - [$core yMin]) / $bucket)}]] $cell
}
set worst -1.0
set worst_cell ""
set far 0
set limit [expr {$reach_limit_um * $dbu}]
dict for {key members} $by_bucket {
    lassign $key column row
    set bx [expr {[$core xMin] + ($column + 0.5) * $bucket}]
    set by [expr {[$core yMin] + ($row + 0.5) * $bucket}]
    set distances [lmap centre $centres {
        lassign $centre group gx gy
        expr {hypot($gx - $bx, $gy - $by)}
    }]
    set reach [expr {[tcl::mathfunc::min {*}$distances] + $diagonal}]
    set near {}
    foreach centre $centres distance $distances {
        if {$distance <= $reach} {
            lappend near $centre
        }
    }
    foreach cell $members {
        lassign $cell name x y
        set best ""
        foreach centre $near {
            lassign $centre group gx gy
            set distance [expr {hypot($gx - $x, $gy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_group $group
            }
        }
        if {$best > $limit} {
            incr far
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [format "%s at (%.1f, %.1f), group %d" $name [um $x] [um $y] $best_group]
        }
    }
}
set message [format "reach: every standard cell within %.0f um of a group centre (%d cells, farthest %.1f um: %s)" \
    $reach_limit_um [llength $cells] [um $worst] $worst_cell]
if {$far || ![llength $cells]} {
    fail "$message, $far cells farther"
} else {
    pass $message
}

# keep-out and macro halos
set keepout [expr {round($keepout_um * $dbu)}]
set kx0 [expr {[$core xMax] - $keepout}]
set ky0 [expr {[$core yMax] - $keepout}]
set halo [expr {round($halo_um * $dbu)}]
set obstacles [list [list $kx0 $ky0 [$core xMax] [$core yMax]]]
set grown {}
foreach macro $macros {
    set box [$macro getBBox]
    set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend grown [$macro getName] $outline
    lappend obstacles $outline
}
dict for {group members} $groups {
    dict for {role inst} $members {
        set box [$inst getBBox]
        if {[overlaps $box $kx0 $ky0 [$core xMax] [$core yMax]]} {
            problem keepout [$inst getName]
        }
        foreach {name outline} $grown {
            if {[overlaps $box {*}$outline]} {
                problem halo "[$inst getName] in the halo of $name"
            }
        }
    }
}
verdict keepout [format "keep-out (%.1f %.1f) to (%.1f %.1f) holds no spare cell" [um $kx0] [um $ky0] [um [$core xMax]] [um [$core yMax]]]
verdict halo [format "no spare cell within %.0f um of any of %d macros" $halo_um [llength $macros]]

# channels: the free span across a group, between macro halos, the keep-out and the core
# edge, must hold the group's own footprint, four rows under its widest cell, along each axis
set footprint_x 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set footprint_x [expr {max($footprint_x, [[$inst getMaster] getWidth])}]
    }
}
set footprint_y [expr {4 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set narrowest ""
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set left [$core xMin]
    set right [$core xMax]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 > $y0 && $oy0 < $y1} {
            if {$ox1 <= $x0} {
                set left [expr {max($left, $ox1)}]
            } elseif {$ox0 >= $x1} {
                set right [expr {min($right, $ox0)}]
            }
        }
        if {$ox1 > $x0 && $ox0 < $x1} {
            if {$oy1 <= $y0} {
                set bottom [expr {max($bottom, $oy1)}]
            } elseif {$oy0 >= $y1} {
                set top [expr {min($top, $oy0)}]
            }
        }
    }
    set span [expr {min($right - $left, $top - $bottom)}]
    if {$right - $left < $footprint_x || $top - $bottom < $footprint_y} {
        problem channel [format "group %d in a channel of %.1f by %.1f um, its footprint %.1f by %.1f um" $group \
            [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] [um $footprint_x] [um $footprint_y]]
    }
    if {$narrowest eq "" || $span < [lindex $narrowest 0]} {
        set narrowest [list $span $group]
    }
}
verdict channel [format "channels: no group in a channel narrower than its footprint (narrowest %.1f um at group %d)" \
    [um [lindex $narrowest 0]] [lindex $narrowest 1]]

if {$failures} {
    puts "check_spares: $failures failed"
    exit 1
}
puts "check_spares: all passed"
