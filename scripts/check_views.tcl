# the hand-off views read back: the netlist with the SDC of one mode and the SPEF of its RC
# corner, timed with the Liberty of sign-off, then the view's own Liberty and LEF
source [file join [file dirname [info script]] check_util.tcl]
set views $::env(DST_VIEWS)
set corner $::env(DST_CORNER)
set mode $::env(DST_MODE)
set rc [dict get {slow max typ nom fast min} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
foreach lef {sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef} {
    read_lef $platform/lef/$lef
}
foreach macro $::kit_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_kit_liberty $corner
read_verilog $views/dst_chip.v
link_design dst_chip
read_sdc $views/dst_chip_$mode.sdc
read_spef $views/dst_chip_$rc.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "views: $mode $corner ($rc RC) setup [format %.4f $setup] ns, hold [format %.4f $hold] ns"
set status 0
if {$corner eq "slow" && $setup < 0} {
    puts "FAIL setup at the slow corner in $mode"
    set status 1
}
if {$corner eq "fast" && $hold < 0} {
    puts "FAIL hold at the fast corner in $mode"
    set status 1
}

read_liberty $views/dst_chip_$corner.lib
set cells [llength [get_lib_cells dst_chip*/*]]
if {$cells != 1} {
    puts "FAIL dst_chip_$corner.lib holds $cells cells"
    set status 1
}
read_lef $views/dst_chip.lef
set master [[ord::get_db] findMaster dst_chip]
if {$master eq "NULL"} {
    puts "FAIL dst_chip.lef has no macro dst_chip"
    set status 1
} else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts "views: LEF [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, [llength [$master getMTerms]] pins"
}
exit $status
