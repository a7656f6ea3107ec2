# timing repair on global-route parasitics; the stock repair_design pass here took 16 minutes
# on 37,000 cells without changing a net, so it is skipped and only repair_timing runs
estimate_parasitics -global_routing
global_route -start_incremental

# slew and load first: long nets such as the bist enables to all ten macros leave the
# placement estimate well over their limits once routed
repair_design_helper
repair_timing_helper
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# diodes wherever a net comes within 30% of its antenna limit, since the nets of detailed
# routing come out longer than the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(DST_ROOT)/flow/figures.tcl
dst_stage_figures grt
