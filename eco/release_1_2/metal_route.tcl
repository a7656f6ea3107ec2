# Metal-only patch, second step: the patch's nets routed in a scratch session read from
# the patched DEF, since the router crashes on held nets in a session read from the
# database. Every other net is held.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_patched.def
source $::env(DST_ROOT)/flow/wire_order.tcl

set block [ord::get_db_block]

# The plain fill went in after the base was routed, and the router finds other access
# points beside it than it found when the base was routed, which the held wires then
# block. This session only routes, so the fill is taken out here and stays in the patched
# database.
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
utl::info FLW 926 "patch: $fill fill cells left out of the routing session"

set stream [open $::env(RESULTS_DIR)/6_patch_nets.txt]
set rerouted [split [string trim [read $stream]] "\n"]
close $stream

# Held nets. The detailed router moves neighbouring wires and clock trunks whatever their
# wire type, so in this session every net outside the patch is made special, with its wire
# copied into special wiring that the router sees as fixed metal. Only the patch's wires
# leave the session. The held nets' global routing guides are dropped, since the detailed
# router stops on guides of a special net.
proc eco_hold {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach path [dst_wire_paths [$net getWire]] {
        lassign [lindex $path 0] - layer
        set width [$layer getWidth]
        set last ""
        foreach op [lrange $path 1 end] {
            switch -- [lindex $op 0] {
                RULE {
                    set width [[lindex $op 1] getWidth]
                }
                POINT {
                    lassign [lrange $op 1 end] x y ext
                    if {$ext eq ""} {
                        set ext [expr {$width / 2}]
                    }
                    if {$last ne ""} {
                        # The router extends a special segment by half its width at each end,
                        # so the box stops short of the wire's own extension by as much. A
                        # segment no longer than its width is kept whole, since the router
                        # cannot read a box of no length.
                        lassign $last lx ly lext
                        set half [expr {$width / 2}]
                        if {$lx == $x} {
                            set y0 [expr {min($ly - $lext, $y - $ext)}]
                            set y1 [expr {max($ly + $lext, $y + $ext)}]
                            if {$y1 - $y0 > 2 * $width} {
                                incr y0 $half
                                incr y1 -$half
                            }
                            odb::dbSBox_create $swire $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 NONE
                        } else {
                            set x0 [expr {min($lx - $lext, $x - $ext)}]
                            set x1 [expr {max($lx + $lext, $x + $ext)}]
                            if {$x1 - $x0 > 2 * $width} {
                                incr x0 $half
                                incr x1 -$half
                            }
                            odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] NONE
                        }
                    }
                    set last [list $x $y $ext]
                }
                TECH_VIA - VIA {
                    lassign $last x y
                    odb::dbSBox_create $swire [lindex $op 1] $x $y NONE
                }
                RECT {
                    lassign $last x y
                    lassign [lrange $op 1 end] dx0 dy0 dx1 dy1
                    odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
                }
            }
        }
    }
    $net setSpecial
    $net clearGuides
}

set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {[lsearch -exact $rerouted [$net getName]] >= 0} {
            continue
        }
        eco_hold $net
        incr held
    }
}
utl::info FLW 913 "patch: $held nets held"

# routing, antennas mended by jumpers only; with every other wire fixed, the router needs
# more access points per pin than its default to reach the patch's pins
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt -verbose
repair_antennas -jumper_only
set route_args [list -output_drc $::env(REPORTS_DIR)/6_patch_drc.rpt -droute_end_iter $::env(DST_ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -min_access_points 16 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
    incr antenna_rounds
}
utl::info FLW 919 "patch: routed, $antenna_rounds antenna rounds"
write_db $::env(RESULTS_DIR)/6_scratch.odb
