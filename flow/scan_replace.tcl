source $::env(DST_ROOT)/flow/scan_util.tcl

# scan flops replace every register except the first stages of synchronizers and the
# falling-edge registers; this runs ahead of the power grid, since swapping masters
# afterwards crashes on this platform
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dst_scan_twins]
lassign [dst_pad_net $block scan_en p2c] scan_en_pad scan_en_pin
set scan_en [$scan_en_pin getNet]

set swapped 0
set kept {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    if {[dst_is_first_stage $inst]} {
        lappend kept [$inst getName]
        continue
    }

    # a falling-edge flop behind a rising-edge one in a chain only copies its neighbour, and
    # at a chain's head it would leave the scan input 4 ns, so the falling-edge flops (tdo,
    # its enable and the MBIST start toggle) stay out
    if {[dst_falling_edge $inst]} {
        lappend falling [$inst getName]
        continue
    }
    # the scan twin has more pins, so swapMaster refuses it: a new instance takes the
    # old one's name, place and nets
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_en
    incr swapped
}
utl::info FLW 832 "scan replacement: $swapped scan flops, [llength $kept] synchronizer first stages and [llength $falling] falling-edge flops kept"
foreach name [lsort [concat $kept $falling]] {
    utl::info FLW 833 "  kept $name"
}
