source $::env(PLATFORM_DIR)/setRC.tcl

# write_sdc leaves derates out, so every stage sets them again here
set_timing_derate -early 0.95
set_timing_derate -late 1.05
