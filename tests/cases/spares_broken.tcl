# openroad -exit -no_init tests/cases/spares_broken.tcl, with DST_ODB (a database with spare
# groups), DST_BAD_ODB (the output) and DST_EDIT: untie opens input A of the first group's
# nand2_0, remove deletes its xor2, keepout moves the whole group into the keep-out, free
# lifts dont_touch from its flop
read_db $::env(DST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set group ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number] && ($group eq "" || $number < $group)} {
        set group $number
    }
}
if {$group eq ""} {
    puts "FAIL no spare group in $::env(DST_ODB)"
    exit 1
}

# dont_touch refuses the edits, so it is lifted from the group's cells and nets for them
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string match spare_${group}_* [$object getName]] && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

switch $::env(DST_EDIT) {
    untie {
        set gate [$block findInst spare_${group}_nand2_0]
        [$gate findITerm A] disconnect
        puts "untie: spare_${group}_nand2_0/A opened"
    }
    remove {
        set gate [$block findInst spare_${group}_xor2]
        set held [lsearch -all -inline -not -exact $held $gate]
        odb::dbInst_destroy $gate
        puts "remove: spare_${group}_xor2 deleted"
    }
    free {
        set flop [$block findInst spare_${group}_dff]
        $flop setDoNotTouch 0
        set held [lsearch -all -inline -not -exact $held $flop]
        puts "free: spare_${group}_dff no longer dont_touch"
    }
    keepout {
        # one row 50 um inside the keep-out corner, cells side by side
        set x [expr {[$core xMax] - round(200 * $dbu)}]
        set y [expr {[$core yMax] - round(200 * $dbu)}]
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} {
                $inst setPlacementStatus PLACED
                $inst setLocation $x $y
                set x [expr {$x + [[$inst getMaster] getWidth]}]
            }
        }
        puts "keepout: group $group moved to the keep-out"
    }
    default {
        puts "FAIL unknown DST_EDIT $::env(DST_EDIT)"
        exit 1
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
write_db $::env(DST_BAD_ODB)
