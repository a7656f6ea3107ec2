source $::env(DST_ROOT)/flow/scan_util.tcl

# scan flops replace every register except the first stages of synchronizers; this runs
# ahead of the power grid, since swapping masters afterwards crashes on this platform
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dst_scan_twins]
lassign [dst_pad_net $block scan_en p2c] scan_en_pad scan_en_pin
set scan_en [$scan_en_pin getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    if {[dst_is_first_stage $inst]} {
        lappend kept [$inst getName]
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
utl::info FLW 832 "scan replacement: $swapped scan flops, [llength $kept] synchronizer first stages kept"
foreach name [lsort $kept] {
    utl::info FLW 833 "  kept $name"
}
