# the including file sets dst_mode to func, shift, capture, mbist or flow; flow is the
# implementation view, with functional clocks and test_mode and scan_en left free
if {![info exists dst_mode]} {
    set dst_mode func
}
set test_modes {shift capture}

# clocks
if {$dst_mode eq "shift"} {
    set clk_period 40.0
    set ring_period 40.0
    set tck_period 40.0
} else {
    set clk_period 9.8419
    set ring_period 80.0
    set tck_period 50.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# the tester stops out_clk in shift, so the forwarded clock exists only in the other modes
if {$dst_mode ne "shift"} {
    create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode pins
if {$dst_mode in $test_modes} {
    # scan runs with test_mode high
    set_case_analysis 1 [get_ports test_mode]
} elseif {$dst_mode ne "flow"} {
    # test_mode is tied low on the board in functional and bist use
    set_case_analysis 0 [get_ports test_mode]
}
if {$dst_mode eq "shift"} {
    # scan_en selects the scan path of every scan flop while shifting
    set_case_analysis 1 [get_ports scan_en]
} elseif {$dst_mode ne "flow"} {
    # scan_en is low outside shift, so every scan flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
}
if {$dst_mode in $test_modes} {
    # the tester holds all three resets inactive through scan load and capture
    set_case_analysis 1 [get_ports {rst_n ring_rst_n trst_n}]
}

# bist enable
if {$dst_mode eq "mbist"} {
    set bist_pins {}
    foreach macro [get_cells -quiet -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
        set bist_pins [concat $bist_pins [get_pins -quiet -of_objects $macro -filter "lib_pin_name =~ *_BIST_EN"]]
    }
    # march tests run with every macro in bist, so the functional memory ports are idle
    set_case_analysis 1 $bist_pins
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# the three-state pads are characterized to 10 pF in all, their own 0.25 pF included, so the
# test board keeps the tdo line at 9.5 pF
set_load 9.5 [get_ports tdo]


# clock crossings
if {$dst_mode ne "shift"} {
    # register ring handshake and held address and data, synchronized into the core
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # the synchronizers take care of hold
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

    # acknowledge and held read data, synchronized back into the ring interface
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # the synchronizers take care of hold
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

    # bist start toggle from the test access port
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    # the synchronizers take care of hold
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

    # bist status, held stable while the test access port reads it
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
    # the synchronizers take care of hold
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# asynchronous inputs
set async_inputs [get_ports {dsd_data[*] dsd_bclk out_ready}]
set async_clocks [list $async_inputs clk]
# the flow view leaves test_mode free, which would put the test bypass of the reset
# synchronizers, and with it every reset pin, under the bound that only the functional
# modes set, so the flow leaves the resets unbounded
if {$dst_mode ni $test_modes && $dst_mode ne "flow"} {
    set async_inputs [concat $async_inputs [get_ports {rst_n ring_rst_n trst_n}]]
    lappend async_clocks [get_ports rst_n] clk [get_ports ring_rst_n] ring_clk [get_ports trst_n] tck
}
# the timer traces no path from an input without a delay, so each asynchronous input gets a
# zero delay against the clock of its synchronizer, and the bound below replaces that check
foreach {ports clock} $async_clocks {
    set_input_delay 0.0 -clock $clock $ports
}
# dsd lines, out_ready and the resets have no clock, so each is bounded from its pad to the first flop
set_max_delay 5.0 -ignore_clock_latency -from $async_inputs
# each first flop is a synchronizer or an asynchronous reset
set_false_path -hold -from $async_inputs

# output port
if {$dst_mode eq "shift"} {
    set out_reference [list -clock clk]
} else {
    set out_reference [list -clock out_clk]
}
set_output_delay {*}$out_reference -max 17.7 [get_ports {out_data[*] out_valid out_error}]
set_output_delay {*}$out_reference -min 0.0 [get_ports {out_data[*] out_valid out_error}]
if {$dst_mode ne "shift"} {
    # bytes are launched one core cycle after out_clk rises and held for four, so the
    # receiver's rising edge comes three core cycles after the launch (the testbench
    # asserts the launch phase)
    set_multicycle_path 3 -setup -start -from [get_clocks clk] -to [get_clocks out_clk]
    # with the launch held four cycles, hold is checked against the launch that follows
    # the receiving edge
    set_multicycle_path 3 -hold -start -from [get_clocks clk] -to [get_clocks out_clk]
}

# register ring; the budgets at the pads count from the clock at its pin
set_input_delay -clock ring_clk -max 32.0 [get_ports ring_din]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 32.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# test access port
set_input_delay -clock tck -max 25.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]

# tdo is launched on the falling edge of tck, as IEEE 1149.1 requires
set_output_delay -clock tck -clock_fall -max 25.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]
# the tester samples tdo on the next rising edge, so it must reach the pin within 15 ns of
# the falling edge, which leaves the tester 10 ns of setup
set_output_delay -clock tck -max 10.0 -add_delay [get_ports tdo]
set_output_delay -clock tck -min 0.0 -add_delay [get_ports tdo]

# scan ports
set_input_delay -clock clk -max 16.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# pins idle by mode
if {$dst_mode eq "shift"} {
    # scan_en selects every scan flop's scan input, so the functional crossings between the
    # three clocks carry no data while shifting; hold into the data pins of the receiving
    # registers is left out, and the chains' own crossings, through lockup latches into scan
    # inputs, stay timed
    set clk_data [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "lib_pin_name == D"]
    set ring_data [get_pins -of_objects [all_registers -edge_triggered -clock ring_clk] -filter "lib_pin_name == D"]
    set tck_data [get_pins -of_objects [all_registers -edge_triggered -clock tck] -filter "lib_pin_name == D"]
    # register ring handshake into the core, unused while shifting
    set_false_path -hold -from [get_clocks ring_clk] -to $clk_data
    # acknowledge and read data back to the ring interface, unused while shifting
    set_false_path -hold -from [get_clocks clk] -to $ring_data
    # bist start toggle into the core, unused while shifting
    set_false_path -hold -from [get_clocks tck] -to $clk_data
    # bist status into the test access port, unused while shifting
    set_false_path -hold -from [get_clocks clk] -to $tck_data

    # out_clk stops while shifting, and the tester masks every functional output and
    # drives no functional input
    set_output_delay -clock clk -max 17.7 [get_ports out_clk]
    set_output_delay -clock clk -min 0.0 [get_ports out_clk]
    set_false_path -to [get_ports {out_data[*] out_valid out_error out_clk ring_dout tdo}]
    # the functional inputs are held still while shifting
    set_false_path -from [get_ports {ring_din tms tdi}]
} elseif {$dst_mode eq "flow"} {
    # shift runs at 40 ns, four core periods, so the scan pins get four cycles here
    set_multicycle_path 4 -setup -from [get_ports {scan_in[*]}]
    set_multicycle_path 4 -setup -to [get_ports {scan_out[*]}]
    # hold stays at the launch edge
    set_multicycle_path 3 -hold -from [get_ports {scan_in[*]}]
    set_multicycle_path 3 -hold -to [get_ports {scan_out[*]}]
} else {
    # the scan pins carry data only in shift, which times them
    set_false_path -from [get_ports {scan_in[*]}]
    # the scan pins carry data only in shift, which times them
    set_false_path -to [get_ports {scan_out[*]}]
}
