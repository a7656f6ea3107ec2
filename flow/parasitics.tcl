source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's Metal5 figure (0.086 fF/um) is about half of what extraction gives on this
# chip, where Metal5 runs over the macros and the Metal4 straps; a fit of extracted load
# against routed length per layer over 387 nets of the last full pass gave 0.142 fF/um, and
# the long nets that then missed the load limit ran mostly on Metal5
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.42E-04

# write_sdc leaves derates out, so every stage sets them again here
set_timing_derate -early 0.95
set_timing_derate -late 1.05
