# openroad -exit -no_init -threads 4 scripts/ir_modes.tcl, with DST_ODB (the routed database
# with its grid), DST_SPEF (its extracted parasitics), DST_IR_MODE (func, shift or mbist),
# DST_ACTIVITY (the tables of scripts/ir_activity.py, for func and mbist) and DST_IR_WORK (a
# scratch folder); exits 1 when a rail drops by 2% of the supply or more, and on anything missing
set root [file normalize [file join [file dirname [info script]] ..]]

proc abort {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {DST_ODB DST_SPEF DST_IR_MODE DST_IR_WORK} {
    if {![info exists ::env($name)]} {
        abort "ir_modes: $name is not set"
    }
}
set mode $::env(DST_IR_MODE)
if {$mode ni {func shift mbist}} {
    abort "ir_modes: unknown mode $mode"
}
if {$mode ne "shift" && ![info exists ::env(DST_ACTIVITY)]} {
    abort "ir_modes: DST_ACTIVITY is not set"
}
foreach name {DST_ODB DST_SPEF} {
    if {![file exists $::env($name)]} {
        abort "ir_modes: no $::env($name) for $name"
    }
}
set work $::env(DST_IR_WORK)
file mkdir $work

set scale 1.25
set limit_pct 2.0
# every scan cell takes a fresh random bit in each shift cycle, so it toggles in half of them;
# this is random fill, and a fill that repeats bits would toggle less
set shift_toggles_per_cycle 0.5
set shift_period_ns 40.0

# typical corner of the kit, whose Liberty gives the nominal supply
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set libs [list $stdcell_lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
               RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    lappend libs $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach lib $libs {
    if {![file exists $lib]} {
        abort "ir_modes: no Liberty $lib"
    }
}
set stream [open $stdcell_lib]
set head [read $stream 20000]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> supply]} {
    abort "ir_modes: no nom_voltage in $stdcell_lib"
}
set limit_mv [expr {1000.0 * $supply * $limit_pct / 100.0}]

foreach lib $libs {
    read_liberty $lib
}
read_db $::env(DST_ODB)
set block [ord::get_db_block]

# pin rectangle of a master in die coordinates; the master's own box is carried along to
# find the shift, so the instance's origin convention does not matter
proc place_rect {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set corners {}
    foreach {x y} [list $x0 $y0 $x1 $y1 0 0 [$master getWidth] [$master getHeight]] {
        switch [$inst getOrient] {
            R0 {lappend corners $x $y}
            R90 {lappend corners [expr {-$y}] $x}
            R180 {lappend corners [expr {-$x}] [expr {-$y}]}
            R270 {lappend corners $y [expr {-$x}]}
            MX {lappend corners $x [expr {-$y}]}
            MY {lappend corners [expr {-$x}] $y}
            MXR90 {lappend corners $y $x}
            MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
        }
    }
    lassign $corners ax ay bx by cx cy dx dy
    set box [$inst getBBox]
    set shift_x [expr {[$box xMin] - min($cx, $dx)}]
    set shift_y [expr {[$box yMin] - min($cy, $dy)}]
    return [list [expr {min($ax, $bx) + $shift_x}] [expr {min($ay, $by) + $shift_y}] \
        [expr {max($ax, $bx) + $shift_x}] [expr {max($ay, $by) + $shift_y}]]
}

# core-side shapes of the supply pads' pins on a rail: a pad cell faces the die edge nearest
# to it, and the shapes in its inner half are the ones on the core side, while the
# shapes at its outer edge go to the bond pad
proc pad_pin_shapes {master_name net_name} {
    global block
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        abort "ir_modes: no net $net_name"
    }
    set die [$block getDieArea]
    set shapes {}
    set pads {}
    set unhooked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        lappend pads [$inst getName]
        set box [$inst getBBox]
        set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set found 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set rect [place_rect $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    lassign $rect x0 y0 x1 y1
                    switch $side {
                        0 {set inward [expr {($x0 + $x1) / 2.0 - [$box xMin]}]; set depth [$box getDX]}
                        1 {set inward [expr {[$box xMax] - ($x0 + $x1) / 2.0}]; set depth [$box getDX]}
                        2 {set inward [expr {($y0 + $y1) / 2.0 - [$box yMin]}]; set depth [$box getDY]}
                        3 {set inward [expr {[$box yMax] - ($y0 + $y1) / 2.0}]; set depth [$box getDY]}
                    }
                    if {$inward > $depth / 2.0} {
                        lappend shapes [list [$inst getName] [[$iterm getMTerm] getName] $layer $rect]
                        set found 1
                    }
                }
            }
        }
        if {!$found} {
            lappend unhooked [$inst getName]
        }
    }
    if {![llength $pads]} {
        abort "ir_modes: no $master_name pads for $net_name in $::env(DST_ODB)"
    }
    if {[llength $unhooked]} {
        abort "ir_modes: no core-side pin on $net_name at $master_name [join $unhooked {, }]"
    }
    return [list $pads $shapes]
}

# supply pads first, so that a database without them stops before the long steps
set rails [list VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss]
set pad_shapes [dict create]
foreach {net master} $rails {
    dict set pad_shapes $net [pad_pin_shapes $master $net]
}

proc read_table {path} {
    if {![file exists $path]} {
        abort "ir_modes: no activity table $path"
    }
    set stream [open $path]
    set table [dict create]
    set line_number 0
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[string index $line 0] eq "#" || $line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 2]]} {
            close $stream
            abort "ir_modes: $path line $line_number is not name, density, duty"
        }
        dict set table [lindex $fields 0] [lrange $fields 1 2]
    }
    close $stream
    if {![dict size $table]} {
        abort "ir_modes: $path holds no activity"
    }
    return $table
}

# activity tables, read before the parasitics so that a broken one stops early
set tables [dict create]
switch $mode {
    func {
        set windows [lsort -dictionary [glob -nocomplain $::env(DST_ACTIVITY)/func_*.tsv]]
        if {![llength $windows]} {
            abort "ir_modes: no func_*.tsv in $::env(DST_ACTIVITY)"
        }
        foreach window $windows {
            dict set tables $window [read_table $window]
        }
    }
    mbist {
        set window $::env(DST_ACTIVITY)/mbist.tsv
        dict set tables $window [read_table $window]
    }
}

read_sdc $root/sdc/dst_chip_$mode.sdc
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
# the layer resistances of the grid come from here; the signal nets take the SPEF
source $root/flow/parasitics.tcl
read_spef $::env(DST_SPEF)

# drivers the SPEF leaves out must be on nets without routing: outputs on no net, and
# ports that abut their bond pads
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    abort "ir_modes: no annotation report for $::env(DST_SPEF)"
}
set unrouted 0
set missing {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
        if {$partial} {
            abort "ir_modes: $partial drivers partly without parasitics in $::env(DST_SPEF)"
        }
        continue
    }
    if {$name eq ""} {
        continue
    }
    set iterm [$block findITerm $name]
    set net NULL
    if {$iterm ne "NULL"} {
        set net [$iterm getNet]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL"} {
        set net [$bterm getNet]
    } else {
        lappend missing $name
        continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr unrouted
    } else {
        lappend missing $name
    }
}
if {$unrouted + [llength $missing] != $unannotated} {
    abort "ir_modes: annotation report lists [expr {$unrouted + [llength $missing]}] drivers, not $unannotated"
}
if {[llength $missing]} {
    abort "ir_modes: [llength $missing] routed drivers without parasitics in $::env(DST_SPEF), first [lindex $missing 0]"
}
puts "parasitics from [file tail $::env(DST_SPEF)], $unannotated drivers without them, all on unrouted nets"

set scene [sta::parse_scene keys]

# cells added after the grid whose supply pins are on no net draw no current from it, so
# they are connected here by the database's own rules; the database itself is not written
set floating 0
set floating_fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {[$master getType] eq "CORE_SPACER"} {
                incr floating_fill
            }
            break
        }
    }
}
if {$floating} {
    global_connect
    puts "note: $floating cells ($floating_fill of them fill) had supply pins on no net and were connected for this analysis"
}

set per_second [expr {1.0 / [sta::time_ui_sta 1.0]}]

# instances by kind
set flops {}
set scan_cells {}
set kit_cells {}
set pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        lappend flops $inst
        if {[string match sg13g2_sdf* $master] || [string match scan_lockup_* [$inst getName]]} {
            lappend scan_cells $inst
        }
    } elseif {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)} $master]} {
        lappend pads $inst
    } elseif {[regexp {^(RM_IHPSG13|sg13g2_slgcp)} $master]} {
        lappend kit_cells $inst
    }
}
if {![llength $flops]} {
    abort "ir_modes: no registers in $::env(DST_ODB)"
}

set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}

proc rtl_name {inst} {
    return [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
}

proc set_activity {pin density duty} {
    global per_second
    if {$pin ne "" && $pin ne "NULL"} {
        sta::set_power_pin_activity $pin [expr {$density * $per_second}] $duty
    }
}

proc set_port_activity {port density duty} {
    global per_second
    sta::set_power_input_port_activity $port [expr {$density * $per_second}] $duty
}

proc register_outputs {inst} {
    set pins {}
    foreach name {Q Q_N} {
        if {[$inst findITerm $name] ne "NULL"} {
            lappend pins [list $name [sta::find_pin "[$inst getName]/$name"]]
        }
    }
    return $pins
}

# activity from a simulated window: registers by their RTL names, kit cells of the RTL by
# their pins, and the input ports; returns the number of registers annotated
proc apply_table {table} {
    global flops kit_cells block ports
    set matched 0
    foreach inst $flops {
        set key [rtl_name $inst]
        if {![dict exists $table $key]} {
            continue
        }
        lassign [dict get $table $key] density duty
        foreach entry [register_outputs $inst] {
            lassign $entry name pin
            set_activity $pin $density [expr {$name eq "Q_N" ? 1.0 - $duty : $duty}]
        }
        incr matched
    }
    foreach inst $kit_cells {
        set prefix [rtl_name $inst]
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[dict exists $table $prefix.$name] && [$iterm getSigType] ni {POWER GROUND}} {
                lassign [dict get $table $prefix.$name] density duty
                set_activity [sta::find_pin "[$inst getName]/$name"] $density $duty
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set port [dict get $ports $name]
        if {[$bterm getIoType] eq "INPUT" && [dict exists $table $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
            lassign [dict get $table $name] density duty
            set_port_activity $port $density $duty
        }
    }
    return $matched
}

proc pad_power {} {
    global pads scene
    set total 0.0
    foreach inst $pads {
        set total [expr {$total + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
    }
    return $total
}

proc total_power {} {
    global scene
    return [lindex [sta::design_power $scene] 3]
}

# output pads switch their 10 pF board loads from the I/O supply, so their core-side inputs
# are held still
foreach inst $pads {
    foreach name {c2p c2p_en} {
        if {[$inst findITerm $name] ne "NULL"} {
            set_activity [sta::find_pin "[$inst getName]/$name"] 0.0 0.0
        }
    }
}

switch $mode {
    func {
        # the functional peak is the window of the processing phase with the most power
        set best ""
        dict for {window table} $tables {
            set matched [apply_table $table]
            set power [total_power]
            puts [format "func window %s: %.2f mW, %d of %d registers annotated" \
                [file rootname [file tail $window]] [expr {1000.0 * $power}] $matched [llength $flops]]
            if {$best eq "" || $power > [lindex $best 1]} {
                set best [list $window $power $matched]
            }
        }
        lassign $best window power matched
        apply_table [dict get $tables $window]
        set source "[file rootname [file tail $window]], the highest of [dict size $tables] windows"
    }
    mbist {
        set matched [apply_table [dict get $tables $window]]
        set source "mbist window"
    }
    shift {
        set density [expr {$shift_toggles_per_cycle / $shift_period_ns}]
        set matched 0
        foreach inst $flops {
            set scan [expr {[lsearch -exact $scan_cells $inst] >= 0}]
            foreach entry [register_outputs $inst] {
                set_activity [lindex $entry 1] [expr {$scan ? $density : 0.0}] 0.5
            }
            incr matched $scan
        }
        foreach bterm [$block getBTerms] {
            set port [dict get $ports [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
                set_port_activity $port [expr {[string match scan_in* [$bterm getName]] ? $density : 0.0}] 0.5
            }
        }
        set source [format "%.2f toggles per 40 ns shift cycle on every scan flop and lockup latch" \
            $shift_toggles_per_cycle]
    }
}
set power [total_power]
puts [format "%s power %.2f mW at %s with %s, macros %.2f mW, pads at rest %.2f mW (%s), %d of %d registers annotated" \
    $mode [expr {1000.0 * $power}] $corner [file tail $::env(DST_SPEF)] \
    [expr {1000.0 * [lindex [sta::design_power $scene] 19]}] \
    [expr {1000.0 * [pad_power]}] $source $matched [llength $flops]]

# analyze_power_grid takes each instance's current as its power over the supply it is
# given, so the supply is given as the nominal over 1.25; every current and every drop is
# then 1.25 times the nominal one, and the percentages below are of the nominal supply
set solve_supply [expr {$supply / $scale}]
set_pdnsim_net_voltage -net VDD -voltage $solve_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Sources are the pads' core-side pin shapes, given as pins of the rail's own port. Without
# a source file analyze_power_grid holds every grid node inside a pin of the net at the
# source level, on the pin's own layer, which a source file cannot do (it reaches only the
# top routing layer). The port's existing pins repeat the straps and the bond pads, so
# they are marked with the tool's PSM_DISCONNECT property to keep their shapes in the grid
# and out of the sources. Nothing here is written back to the database.
proc attach_sources {net_name shapes} {
    global block
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
        abort "ir_modes: $net_name has [llength $bterms] ports, expected one"
    }
    set bterm [lindex $bterms 0]
    foreach bpin [$bterm getBPins] {
        set flag [odb::dbBoolProperty_find $bpin PSM_DISCONNECT]
        if {$flag eq "NULL"} {
            odb::dbBoolProperty_create $bpin PSM_DISCONNECT 1
        } else {
            $flag setValue 1
        }
    }
    foreach shape $shapes {
        lassign $shape pad pin layer rect
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$rect
        $bpin setPlacementStatus FIRM
    }
}

set failed 0
set dbu [$block getDbUnitsPerMicron]
foreach {net master} $rails {
    lassign [dict get $pad_shapes $net] pad_names shapes
    set level [expr {$net eq "VDD" ? $solve_supply : 0.0}]
    attach_sources $net $shapes

    # record of the sources
    set stream [open $work/$mode.$net.sources w]
    puts $stream "pad,pin,layer,x0,y0,x1,y1"
    foreach shape $shapes {
        lassign $shape pad pin layer rect
        puts $stream [join [concat $pad $pin [$layer getName] \
            [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ,]
    }
    close $stream

    set voltages $work/$mode.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages
    if {![file exists $voltages]} {
        abort "ir_modes: analyze_power_grid wrote no $voltages"
    }

    # worst cell pin against the source level, and the pads' own pins, which must sit at it
    set stream [open $voltages]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $stream
        abort "ir_modes: $voltages starts with an unknown header"
    }
    set worst 0.0
    set worst_pin ""
    set nodes 0
    set pad_pins 0
    set line_number 1
    while {[gets $stream line] >= 0} {
        incr line_number
        set fields [split $line ,]
        set value [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $value]} {
            close $stream
            abort "ir_modes: $voltages line $line_number is not a pin voltage"
        }
        incr nodes
        set drop [expr {$net eq "VDD" ? $level - $value : $value - $level}]
        if {[lindex $fields 0] in $pad_names} {
            incr pad_pins
            if {abs($drop) > 1e-6} {
                close $stream
                abort "ir_modes: [lindex $fields 0] is [format %.3f [expr {1000.0 * $drop}]] mV off the $net source level, so the sources are not at its pins"
            }
        }
        if {$drop > $worst} {
            set worst $drop
            set worst_pin "[lindex $fields 0]/[lindex $fields 1] at ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    close $stream
    if {$nodes == 0} {
        abort "ir_modes: no voltages read from $voltages"
    }
    if {$pad_pins < [llength $pad_names]} {
        abort "ir_modes: $voltages holds $pad_pins pins of the [llength $pad_names] $master pads"
    }
    set drop_mv [expr {1000.0 * $worst}]
    set drop_pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$drop_pct < $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "%s ir %s %s: worst static drop %.2f mV, %.3f%% of %.2f V at %.2f times %.2f mW (limit %.0f%%, %.1f mV), sources on %d core-side pin shapes of %d %s, %d cell pins, worst at %s" \
        $verdict $mode $net $drop_mv $drop_pct $supply $scale [expr {1000.0 * $power}] $limit_pct $limit_mv \
        [llength $shapes] [llength $pad_names] $master $nodes $worst_pin]
}

if {$failed} {
    exit 1
}
