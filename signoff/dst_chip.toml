include = ["signoff/dst_chip.limits.toml", "signoff/power_$power_window.toml"]
design = "design.json"
patience = 4

# power is windowed on the processing phase of the workload's first frame; -D
# power_window=input selects the input phase before it, and whole the whole run
[vars]
power_window = "process"

[files]
synth = "build/dst_chip/synth.v"
odb = "build/dst_chip/final.odb"
gds = "build/dst_chip/final.gds"

# standard cells and SRAMs are timed with the kit's own Liberty (0.1.4 for the cells); the
# kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["sdc/dst_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dst_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/dst_chip_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/dst_chip_mbist.sdc"]

# the fault bench binds fault modules into the kit's macro models, which the chip bench may not
# do, so its run counts for coverage and mutants but neither at a release nor in gatesim
[[extra_bench]]
top = "dst_chip_tb"
files = ["tb/dst_chip_tb.sv", "tb/dst_macro_fault.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_faults"]

# output pads drive the 10 pF board load, tdo 9.5 pF; their Liberty caps the pad pin near
# 2.1 pF, while the delay tables reach 10 pF and more
# scan stitched by the flow: compared in functional mode, with the scan ports left out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and the scan output gates are stitched by the flow after global placement; scan_en is low in every functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts between clock domains of a chain"

[[timing.macro_pin]]
name = [
    "u_pad_out_data_0/pad",
    "u_pad_out_data_1/pad",
    "u_pad_out_data_2/pad",
    "u_pad_out_data_3/pad",
    "u_pad_out_data_4/pad",
    "u_pad_out_data_5/pad",
    "u_pad_out_data_6/pad",
    "u_pad_out_data_7/pad",
    "u_pad_out_valid/pad",
    "u_pad_out_clk/pad",
    "u_pad_out_error/pad",
    "u_pad_ring_dout/pad",
    "u_pad_tdo/pad",
    "u_pad_scan_out_0/pad",
    "u_pad_scan_out_1/pad",
    "u_pad_scan_out_2/pad",
    "u_pad_scan_out_3/pad",
    "u_pad_scan_out_4/pad",
    "u_pad_scan_out_5/pad",
    "u_pad_scan_out_6/pad",
    "u_pad_scan_out_7/pad",
]
reason = "the board load of 10 pF lies above the pad's Liberty limit of 2.1 pF and within its delay tables"

[[timing.macro_pin]]
name = ["u_pad_tdo/pad"]
reason = "the test board's 9.5 pF on tdo, with the pad's own 0.25 pF, lies above the three-state pad's Liberty limit of 2.2 pF and at the 10 pF end of its delay tables"

# fill is part of the delivered GDS, so its density rules are judged too; the kit's extra
# rules are left out, as at a release of this size, because on this die one of their six
# parts ran past an hour on the first full pass. make check-kit-drc runs them on the fill
# and TopMetal2 layers, where they hold the fill's width and end cap
[decks]
density = true
extra_rules = false

[[crossing]]
scheme = "synchroniser"
from = ["dsd_data", "dsd_bclk", "out_ready"]
reason = "asynchronous board inputs, each through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.ring_req", "u_core.u_regs.access_ack", "u_core.u_tap.mbist_start_toggle",
        "u_core.u_mbist.active", "u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.fail_map",
        "u_core.u_mbist.start_refused"]
reason = "four-phase register request and acknowledge, the bist start toggle and the bist status, each level held until the other side has taken it; bist done is set one clk cycle after the last change of fail and the fail map, so with the 5 ns bound every status bit reaches its synchronizer before done does"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.ring_addr", "u_core.u_ring_if.ring_wdata", "u_core.u_ring_if.ring_write"]
reason = "held by the ring interface from before its request rises until the acknowledge returns; the core takes them on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.access_rdata"]
reason = "held by the core from before its acknowledge rises; the ring interface loads its shift register on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP controller and instruction register directly, asserted and released asynchronously as IEEE 1149.1 allows; Test-Logic-Reset holds while tms is high, so a release near a tck edge changes no state"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.release_second"]
to = ["u_core.u_tap.mbist_start_toggle"]
reason = "the core reset holds the bist start toggle clear together with its synchronizer, so that no start is seen after the reset; the release is not synchronized to tck, but the toggle's input equals its cleared value unless an MBIST start is updated at the falling tck edge in Update-DR that meets the release"
