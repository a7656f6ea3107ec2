# parasitics of the routed database for the ECO, in a session of its own: extraction
# rewrites the wires in memory, and the router then stops on them (DRT-1010)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(DST_ROOT)/flow/extract.tcl
dst_extract $::env(RESULTS_DIR)/5_eco_extract.spef
