# Metal-only patch, first step: the netlist edits on the base's final database, written
# with the patch's nets unrouted. Run through the flow's "run" target with the base's
# final database and constraints as 6_base.odb and 6_base.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
source $::env(DST_ROOT)/flow/patch_util.tcl

set block [ord::get_db_block]

source $::env(DST_PATCH)
utl::info FLW 910 "patch: [llength $::patch_spares] spares taken, [llength $::patch_nets] nets changed"
patch_report $::env(RESULTS_DIR)/6_patch_spares.csv

# the base left its spare flops free for the clock tree builder, which stops on a
# dont_touch flop; no tree is built after the patch, so every unused spare is held now
set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_dff$} $name] && [lsearch -exact $::patch_spares $name] < 0} {
        $inst setDoNotTouch 1
        incr held
    }
}
utl::info FLW 918 "patch: $held unused spare flops set dont_touch"

# the patch's nets lose their wires; a net left with one pin needs none
set rerouted {}
foreach name [lsort $::patch_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend rerouted $name
    }
    if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 912 "patch: clock net $name would be routed again"
    }
}
set stream [open $::env(RESULTS_DIR)/6_patch_nets.txt w]
puts $stream [join $rerouted "\n"]
close $stream
utl::info FLW 911 "patch: [llength $rerouted] nets to route ([join $rerouted { }])"

orfs_write_db $::env(RESULTS_DIR)/6_patched.odb
write_def $::env(RESULTS_DIR)/6_patched.def
