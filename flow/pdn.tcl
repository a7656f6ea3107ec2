# supplies
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
source $::env(DST_ROOT)/flow/supplies.tcl
dst_global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid: Metal1 rails, TopMetal1 and TopMetal2 straps and a ring on both, tied to the
# six VDD and six VSS pads; the ring is sized for the all-macro bist current, 120 mA at
# 1.25 times, against 15 mA/um on TopMetal1
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}

# the kit asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
# (TM2.bR), which the ring's two 10 um lines are
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
    -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
    -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
    -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# macros: the stock grid never reaches their Metal4 supply pins, so horizontal Metal5
# straps cross them and climb to TopMetal1
define_pdn_grid -name {sram_grid} -voltage_domains {CORE} -macro -cells {RM_IHPSG13_.*} \
    -halo {2.0 2.0 2.0 2.0} -orient {R0 MX}
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
