# openroad -exit -no_init tests/cases/spares_patch_broken.tcl, with DST_ODB (a database with
# spare groups), DST_PATCH_DIR (the output folder) and optionally DST_PATCH_SPARES (the patch's
# own list): writes three lists of used spares for scripts/check_spares.tcl, each the patch's
# list and the nand2_0 of the lowest group whose output is open and which the patch leaves
# alone. as_built.csv gives its pins as they are and must pass, wrong_net.csv puts input A on
# the group's tie-high net and unknown.csv names a spare that does not exist; both must fail
read_db $::env(DST_ODB)
set block [ord::get_db_block]

set listed {}
set listed_names {}
if {[info exists ::env(DST_PATCH_SPARES)]} {
    set file [open $::env(DST_PATCH_SPARES)]
    set listed [lrange [split [string trim [string map {"\r" ""} [read $file]]] "\n"] 1 end]
    close $file
    set listed_names [lmap row $listed {lindex [split $row ,] 0}]
}

set chosen ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_nand2_0$} [$inst getName] -> group] || [$inst getName] in $listed_names} {
        continue
    }
    if {[[$inst findITerm Y] getNet] eq "NULL" && ($chosen eq "" || $group < [lindex $chosen 0])} {
        set chosen [list $group $inst]
    }
}
if {$chosen eq ""} {
    puts "FAIL no spare nand2_0 with an open output in $::env(DST_ODB)"
    exit 1
}
lassign $chosen group inst
set name [$inst getName]
set master [[$inst getMaster] getName]
set high [$block findNet spare_${group}_hi_0]
if {$high eq "NULL"} {
    puts "FAIL no net spare_${group}_hi_0 in $::env(DST_ODB)"
    exit 1
}

set rows {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$iterm getNet]
    lappend rows [list [$mterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
set rows [lsort -index 0 $rows]

file mkdir $::env(DST_PATCH_DIR)
foreach {list_name row_name wrong_pin} [list as_built $name "" wrong_net $name A unknown spare_${group}_nand3 ""] {
    set file [open [file join $::env(DST_PATCH_DIR) $list_name.csv] w]
    puts $file "instance,master,role,pin,net"
    foreach row $listed {
        puts $file $row
    }
    regexp {^spare_\d+_(.+)$} $row_name -> role
    foreach row $rows {
        lassign $row pin net
        if {$pin eq $wrong_pin} {
            set net [$high getName]
        }
        puts $file "$row_name,$master,$role,$pin,$net"
    }
    close $file
}
puts "lists of used spares for $name written to $::env(DST_PATCH_DIR)"
