# yosys -c scripts/register_loads.tcl, with LOADS_RTL, LOADS_LIBERTY and LOADS_OUT set

yosys -import

foreach liberty $::env(LOADS_LIBERTY) {
    read_liberty -lib $liberty
}

# arrays become one register per element, as synthesis builds them
read_verilog -mem2reg {*}$::env(LOADS_RTL)
hierarchy -top dst_chip
# proc is also Tcl's own command
yosys proc
write_json $::env(LOADS_OUT)/hierarchy.json

# the variable each always block assigns, before flattening joins it to its aliases
tee -q -o $::env(LOADS_OUT)/registers.txt select -list {t:$*dff*} {t:$*latch*} {t:$sr} %u %u {%x:+[Q]} w:* %i

flatten
write_json $::env(LOADS_OUT)/flat.json

opt_clean
opt_dff
opt_clean
write_json $::env(LOADS_OUT)/netlist.json
write_verilog -norename -noattr $::env(LOADS_OUT)/netlist.v
