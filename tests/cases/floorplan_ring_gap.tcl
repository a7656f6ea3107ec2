# adds a 10 um VSS line on TopMetal2, 100 um long and 3 um outside the longest horizontal
# TopMetal2 line of VDD, to DST_ODB and writes DST_BAD_ODB; the floorplan check must then
# fail on the TopMetal2 spacing
read_db $::env(DST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set longest ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
            if {$longest eq "" || [$box getDX] > [$longest getDX]} {
                set longest $box
            }
        }
    }
}
if {$longest eq ""} {
    puts "no horizontal VDD line on TopMetal2"
    exit 1
}
set swire [lindex [[$block findNet VSS] getSWires] 0]
set x0 [expr {([$longest xMin] + [$longest xMax]) / 2}]
set y1 [expr {[$longest yMin] - 3 * $dbu}]
odb::dbSBox_create $swire $layer $x0 [expr {$y1 - 10 * $dbu}] [expr {$x0 + 100 * $dbu}] $y1 STRIPE
puts "VSS line added below ([expr {double($x0) / $dbu}], [expr {double($y1) / $dbu}])"
write_db $::env(DST_BAD_ODB)
