# netlist for layout-versus-schematic, as SPICE with the kit's subcircuits and supply pins
read_db $::env(DST_ODB)
set block [ord::get_db_block]

set subcircuits [dict create]
foreach path $::env(DST_CDL_MASTERS) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp -nocase {^\s*\.subckt\s+(\S+)} $line -> name]} {
            dict set subcircuits $name $path
        }
    }
    close $file
}

# the bond pads are cover cells of metal only with no subcircuit, so they are left out
# together with other cells that have neither a subcircuit nor a signal pin; any other cell
# without a subcircuit stops the netlist
set dropped [dict create]
set missing [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $subcircuits $name] || [$master isFiller]} {
        continue
    }
    set signals [llength [lsearch -all -not -inline -regexp \
        [lmap pin [$master getMTerms] {$pin getSigType}] {POWER|GROUND}]]
    if {$signals == 0 || [string match COVER* [$master getType]]} {
        dict incr dropped $name
        odb::dbInst_destroy $inst
    } else {
        dict incr missing $name
    }
}
dict for {name count} $dropped {
    puts "lvs_netlist: $count instances of $name left out, no subcircuit"
}
if {[dict size $missing]} {
    dict for {name count} $missing {
        puts "FAIL $count instances of $name, which has signal pins and no subcircuit"
    }
    exit 1
}

write_cdl -masters $::env(DST_CDL_MASTERS) $::env(DST_LVS_NETLIST)
