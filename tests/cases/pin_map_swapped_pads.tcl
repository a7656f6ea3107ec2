# openroad -exit -no_init tests/cases/pin_map_swapped_pads.tcl, with DST_ODB (a final database)
# and DST_BAD_ODB (the output): tms and tdo change pads, so tdo leaves on an input pad
read_db $::env(DST_ODB)
set block [ord::get_db_block]

set tms_pin [[$block findInst u_pad_tms] findITerm pad]
set tdo_pin [[$block findInst u_pad_tdo] findITerm pad]
set tms_net [$tms_pin getNet]
set tdo_net [$tdo_pin getNet]
$tms_pin disconnect
$tdo_pin disconnect
$tms_pin connect $tdo_net
$tdo_pin connect $tms_net
puts "pads of tms and tdo swapped"
write_db $::env(DST_BAD_ODB)
