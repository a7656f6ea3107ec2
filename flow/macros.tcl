# the macro rows follow the floorplan table of the architecture; positions are taken
# from the core size, so they move with the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# role of each macro from its master and the name of its wrapper
set roles [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    set role ""
    switch -glob $master {
        RM_IHPSG13_1P_1024x64_* {
            if {[regexp {ring_?\[?(\d)} $name -> index]} {
                set role ring$index
            }
        }
        RM_IHPSG13_1P_256x48_* {
            if {[regexp -nocase {acf} $name]} {
                set role acf
            } elseif {[regexp -nocase {coef} $name]} {
                set role coef
            }
        }
        RM_IHPSG13_2P_512x32_* { set role table }
        RM_IHPSG13_2P_1024x32_* { set role fifo }
        default { continue }
    }
    if {$role eq "" || [dict exists $roles $role]} {
        utl::error FLW 811 "macro $name ($master) has no role of its own"
    }
    dict set roles $role $inst
}
foreach role {ring0 ring1 ring2 ring3 ring4 ring5 acf coef table fifo} {
    if {![dict exists $roles $role]} {
        utl::error FLW 812 "no macro found for $role"
    }
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of [dict get $roles ring0]] ring_width ring_height
lassign [size_of [dict get $roles fifo]] fifo_width fifo_height
lassign [size_of [dict get $roles table]] table_width table_height
lassign [size_of [dict get $roles acf]] small_width small_height

# rows: south and north rows flush with the core edge, the middle pair back to back,
# two thirds of the free height below it for the lower band and one third above
set pair_gap 20.0
set column_gap 40.0
set free_height [expr {$core_height - 4 * $ring_height - $pair_gap}]
set south_y 0.0
set middle_y [expr {$ring_height + 2.0 * $free_height / 3.0}]
set upper_y [expr {$middle_y + $ring_height + $pair_gap}]
set north_y [expr {$core_height - $ring_height}]
set second_x [expr {$ring_width + $column_gap}]

# east column: the table ends level with ring4, acf sits on the upper ring's row and the
# coefficient RAM leaves three quarters of the gap up to the north row for the solver
set table_y [expr {$middle_y + $ring_height - $table_height}]
set acf_y $upper_y
set coef_y [expr {$acf_y + $small_height + 0.75 * ($north_y - $acf_y - 2 * $small_height)}]

set plan [dict create \
    ring0 [list 0.0 $south_y MX] \
    ring1 [list $second_x $south_y MX] \
    fifo  [list [expr {$core_width - $fifo_width}] $south_y MX] \
    ring4 [list 0.0 $middle_y R0] \
    ring5 [list 0.0 $upper_y MX] \
    table [list [expr {$core_width - $table_width}] $table_y R0] \
    acf   [list [expr {$core_width - $small_width}] $acf_y MX] \
    coef  [list [expr {$core_width - $small_width}] $coef_y R0] \
    ring2 [list 0.0 $north_y R0] \
    ring3 [list $second_x $north_y R0]]

# lower-left corners snap down to the site and row grid, inside the core
set site_width 0.48
set row_height 3.78
dict for {role place} $plan {
    lassign $place x y orient
    set inst [dict get $roles $role]
    lassign [size_of $inst] width height
    set x [expr {min(floor($x / $site_width) * $site_width, floor(($core_width - $width) / $site_width) * $site_width)}]
    set y [expr {min(floor($y / $row_height) * $row_height, floor(($core_height - $height) / $row_height) * $row_height)}]
    $inst setOrient $orient
    $inst setLocation [expr {$core_x + round($x * $dbu)}] [expr {$core_y + round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 813 [format "%-6s %-40s %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
}
