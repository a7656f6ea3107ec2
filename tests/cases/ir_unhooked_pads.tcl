# takes the core supply pads of DST_ODB off the VDD net and writes DST_BAD_ODB; the static
# IR check must then fail for want of a supply entry
read_db $::env(DST_ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            $iterm disconnect
            incr count
        }
    }
}
puts "took $count sg13g2_IOPadVdd pins off VDD"
write_db $::env(DST_BAD_ODB)
