# turns the first ring macro of DST_ODB to R90 and writes DST_BAD_ODB; the floorplan check
# must then fail on that database
read_db $::env(DST_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        puts "rotated [$inst getName] to R90"
        break
    }
}
write_db $::env(DST_BAD_ODB)
