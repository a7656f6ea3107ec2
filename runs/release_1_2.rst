Release 1.2
===========

Release 1.2 is a metal-only revision of release 1.1. ERROR_COUNT saturates at 0xFFFFFF
instead of wrapping, and the revision moves to 2 (IDCODE 0x2D570001, ID 0x0D570101). Every
layer below Metal1 and the fill and markers on those layers stay those of release 1.1;
only metal and via masks change. Standard cells and SRAMs are now timed with the kit's own
Liberty, and the hold misses that it shows on the 1.1 base are mended in the same metal
change.

.. image:: release_1_2.png
   :width: 600

The picture is the revised database of the clean pass (the same picture, byte for byte,
as that of the working pass): the spares that the patch took in
yellow, its new wires in blue (drawn wider than they are), other spare cells in magenta,
decap in cyan, scan flops in orange, other cells in black, plain fill left out.
release_1_2_region.png shows the region of the patch and release_1_2_counter.png the
counter's spare group (``make patch-picture``).

Base
----

The fingerprint of release 1.1 (flow/fingerprint_1_1.txt, written by
``scripts/fingerprint.py``) was taken from the delivered files of the 1.1 release build,
its final database and its GDS, whose SHA-256 is 8185c004...c18f (in the file). It holds
the name, master, location and orientation of all 302,282 instances and a digest of each
of 64 GDS layers and datatypes that depends neither on dates nor on the order of shapes.

The base was then rebuilt by release 1.1's own Makefile from an archive of commit 7dff023
in build/base/src, ``make gds NUM_CORES=8``, from an empty folder. It took 103 minutes.
Compared with the fingerprint::

    info GDS file SHA-256 16f8fbd6...c23c, not the one in the fingerprint (information only)
    ok   instances: all 302282 of the fingerprint, same master, location and orientation
    ok   layers: all 64 layers of the fingerprint, same checksums

The GDS files differ only in their bytes (same size, 193,141,458 bytes); every instance and
every layer is the same. ``make signoff`` builds the base the same way and compares it
before the patch. In a shallow clone without that commit it stops at once::

    release 1.1 (commit 7dff023d9e4ccd78bddbb10fe95c8c61398ee006) is not in this checkout,
    so the base cannot be built: fetch the full history

Timing of the 1.1 base with the kit's Liberty
---------------------------------------------

``signoff run --only timing -j 4`` with its own ``--out`` on the delivered 1.1 files, with
a copy of signoff/dst_chip.toml whose files name those and whose corners and macros name
the kit's standard-cell and SRAM Liberty, as the committed configuration now does (the SRAM
views at -55 C stand in at the fast corner, since the kit has none at -40 C). The copy was
kept in the build folder and not committed::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    FAIL  slack        68 of 72 items passed
            fail hold/func/fast_1p32V_m40C: -0.020671 ns (at least 0),
              u_core.u_table_ram.b_capture[6]$_DFF_P_/Q to u_core.u_predict.bank[3].coef[708]$_DFF_P_/D;
              4 of 27954 endpoints miss, by 0.05793 ns in all
    PASS  constrained, clocks, sdc, exceptions

The same four endpoints miss in all four modes: coefficient bit 708 of banks 3, 4 and 5
(-0.0207, -0.0200, -0.0133 ns) and bit 704 of bank 4 (-0.0040 ns). Each is a capture
register of the table RAM reaching six coefficient registers through one buffer about
200 um away. Setup at the slow corner falls from +0.664 to +0.534 ns, and no electrical
item fails. The list was mendable with spare gates, so the patch carries it.

Patch
-----

flow/patch_rev2.tcl is written from the RTL difference; no tool computed it. For each new
gate, flow/patch_util.tcl takes the nearest free spare of its master to the pins that the
gate joins, and passes over a spare whose output pin lies under other nets' Metal2 along
its whole length (the first choice of the or2 did). The stage prints::

    spare                  master           role                         net                        load um
    spare_102_nand2_0      sg13g2_nand2_1   count[22:21] nand            eco_count_high_n              17.1
    spare_102_nand2_1      sg13g2_nand2_1   count[23], [20:0] nand       eco_count_low_n                1.9
    spare_102_nor2_1       sg13g2_nor2_1    count all ones               eco_count_saturated          221.0
    spare_102_nor2_0       sg13g2_nor2_1    error gated                  eco_error_counted             93.2
    spare_103_or2          sg13g2_or2_1     error gated, inverted        eco_error_counted_n          204.6
    u_core.u_tap.u_rev_version_28.u_tielo  sg13g2_tielo  revision bit 0  ...u_rev_version_28.bit_value  6.3
    u_core.u_tap.u_rev_version_29.u_tiehi  sg13g2_tiehi  revision bit 1  ...u_rev_version_29.bit_value  6.2
    u_core.u_regs.u_rev_id_0.u_tiehi       sg13g2_tiehi  revision bit 1  ...u_rev_id_0.bit_value        3.9
    spare_82_and2          sg13g2_and2_1    hold delay, coef[708]        eco_coef_708_delayed         196.0
    spare_81_buf           sg13g2_buf_4     hold delay, coef[704]        eco_coef_704_delayed          84.0
    spare_97_buf           sg13g2_buf_4     hold delay, coef[710]        eco_coef_710_delayed         199.1
    spare_78_buf           sg13g2_buf_4     hold delay, ring 1 BIST address 0  eco_ring1_bist_addr_0_delayed  128.9
    spare_125_buf          sg13g2_buf_4     hold delay, table RAM port B address 6  eco_table_b_addr_6_delayed  101.3

"load um" is the distance from the cell to the farthest load of its output.

ERROR_COUNT. In 1.1 the counter's next state takes ``deadline_error`` at four pins and its
inverse (``_006464_``) at three more. The patch forms "all 24 bits one" from the existing
and of bits 0 to 20 (``_177465_``) and bits 21 to 23 with two nand2 and a nor2, gates the
error with it (nor2 for the error, or2 for its inverse), and moves the seven counter pins to
the gated signals. ``error_flag`` keeps the raw error, and the clear by an accepted enable is
in the registers' own next-state logic, as before.

Revision bits. IDCODE bit 28 moved to its ``u_tielo``, bit 29 to its ``u_tiehi``, and ID bit
0 to its ``u_tiehi``. The other cell of each pair keeps a one-pin net, as synthesis leaves it.

Hold. The four misses of the 1.1 list, and the endpoints that the patch's first timing left
within 0.01 ns, got a spare gate as delay beside their loads: bit 708 an and2 with both
inputs on the net (a buf_4 alone left -0.0047 ns in the stage's own timing), bits 704 and
710 and two SRAM inputs a buf_4 each.

No instance was added, removed, moved or resized. Ten spares were taken; every other spare,
the spare flops among them, stays tied with its output open and dont_touch. The base leaves
its 158 spare flops without dont_touch, because the clock tree builder stops on a
dont_touch flop; no tree is built after the patch, so the patch step sets it on them
(``FLW-0918 patch: 158 unused spare flops set dont_touch``), and check-spares, given the
patch's list, holds every unused spare to it.

Nets routed again
-----------------

The patch changed the pins of 32 nets. None is a clock net (the stage stops on one, and
sign-off's frozen check holds the clock tree)::

    _006447_ _006464_ _023158_ eco_coef_704_delayed eco_coef_708_delayed eco_coef_710_delayed
    eco_count_high_n eco_count_low_n eco_count_saturated eco_error_counted eco_error_counted_n
    eco_ring1_bist_addr_0_delayed eco_table_b_addr_6_delayed net27066 net27818 net27920
    net33385 spare_102_lo_1 spare_102_lo_2 spare_103_lo_1 spare_125_lo_1 spare_78_lo_1
    spare_81_lo_1 spare_82_lo_1 spare_97_lo_1 u_core.deadline_error
    u_core.u_regs.error_count[21] u_core.u_regs.error_count[22] u_core.u_regs.error_count[23]
    u_core.u_regs.u_rev_id_0.bit_value u_core.u_tap.u_rev_version_28.bit_value
    u_core.u_tap.u_rev_version_29.bit_value

They are routed in a scratch session read from the patched DEF (flow/metal_route.tcl), in
which every other routed net, 82,221 of them, is special wiring copied from its wire, so the
detailed router sees it as fixed metal. Global routing gave 5,810 um for the 32 nets and no
antenna violation, so ``repair_antennas -jumper_only`` added nothing. The detailed router
went from 47 violations to 12, 9 and 0, and wrote 5,073 um (Metal2 1,450, Metal3 2,002,
Metal4 1,619 um) and 307 vias. ``check_antennas`` found no violation. The third step
(flow/metal_splice.tcl) takes only those 32 wires into the patched database, and then
compares every instance and every other wire with the base::

    [INFO FLW-0924] patch: wires of 32 nets taken from the scratch session
    [INFO FLW-0916] patch: every instance and every other wire as in the base
    [INFO FLW-0885] extraction attempt 1: 0 partly extracted nets ()

Four attempts before this one failed, and each showed something the method needs:

* Held nets made special in a session read from the database crashed the router when it
  wrote its access points back (``dbITerm::setAccessPoint``), and with ``-no_pin_access``
  it stopped in guide processing, because the spares' output pins had no access point.
  Read from the DEF, as the sign-off tool's closing notes say, the session ran through.
* The router then kept six violations for 64 iterations, all between a new wire and a held
  one, at pins whose old access had been legal. The held wires' guides had to be dropped
  (the router stops on guides of a special net). Sixteen access points per pin instead of
  the default brought six down to three; choosing spares whose output pins are free of
  other nets' Metal2 took out two more.
* The last one stayed: the router extends a special segment by half its width at each end,
  so every held wire end stood 0.1 um longer than drawn and broke spacing where the base
  had none. Boxes cut short by that half width made the held metal exact, and the route
  ended with no violation.
* Pieces of the old wires kept at moved pins made matters worse (nine violations) and were
  dropped.

Clean pass
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a fresh clone of commit 5e9a476,
with an empty build folder and an empty HOME, took 146 minutes. It built the base from an
archive of commit 7dff023 (92 minutes), compared it with the fingerprint (all 302,282
instances and all 64 layers the same), applied the patch (the same 32 nets, 5,073 um of
wire and 307 vias, no violation), wrote the GDS with the relabelled two-port masters, the
views and the new RTL's synthesis, and ran ``signoff run`` with the own checks beside it.
It ended::

    PASS  frozen       4 of 4 items passed, 287 s
    PASS  slack        72 of 72 items passed, 275 s
    PASS  lvs          28 of 28 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 2504 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS dst_chip: 30 passed; not applicable: rebuilt, levels, faults, record

The record check does not apply in a run that renews runs/signoff.csv. Every own check
passed, the kit master comparison among them::

    ok   dont_touch on every unused spare, the flops among them, and on every tie
    ok   used spares: 10 cells, each pin as .../patch_spares.csv lists it (10 of them dont_touch)
    check_kit_masters: ok 18 masters of dst_chip.gds against 5 kit files (149 s): all the same as the kit's
    compare_gds: ok final.gds against final.gds (dst_chip): masks that differ: Metal1, Metal2,
      Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Its figures are those of the working pass below: setup +0.533 ns, hold +0.020 ns, 37 of 37
electrical items, power 60.88 mW, IR drop at 1.25 times of 1.025%, 0.788% and 1.223% on
VDD (func, shift, mbist) and 0.932% at most on VSS, hold buffers 4.97%, scan-data wire
6.88% and 4,393,753 um of routed wire. The pictures drawn from its database by ``make
patch-picture`` are byte for byte those committed from the working pass.

Three earlier clean passes of 1.2 were stopped by hand: at e2da043 after 30
minutes, when the spare flops were to be made dont_touch; at c3915b3 in its base, once the
pass with the mended labels was under way and the mended GDS of the working build had
passed sign-off's LVS (28 of 28); and a first pass with that change after 3 minutes,
because its GDS step named an output without the ``.gds`` ending, which KLayout cannot
write, as the working build had shown.

Release run
-----------

``signoff run signoff/dst_chip.toml --release -j 8`` on the clean pass's build, at commit
81a9a01, which adds runs/signoff.csv from that build, the records and the Makefile change
that makes ``make views`` run the kit master comparison, took 41 minutes beside ``make
check-cases`` and ended::

    PASS  frozen       4 of 4 items passed, 314 s
    PASS  slack        72 of 72 items passed, 254 s
    PASS  drc          3 of 3 items passed, 2465 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dst_chip: 31 passed; not applicable: rebuilt, levels, faults

``make views`` at the same commit then found every view up to date and passed the kit
master comparison (``check_kit_masters: ok 18 masters of dst_chip.gds against 5 kit files
(148 s): all the same as the kit's``). Release 1.2 is that build.

Working pass
------------

``make signoff NUM_CORES=6`` in the working checkout at commit 4ae3678, on the base rebuilt
above: the base stage found it up to date and the fingerprint compared again, then the
patch, the GDS, the views and the new RTL's synthesis were built, and ``signoff run`` ran
with the own checks beside it. It was not a clean checkout: the base had been built
in that build folder earlier in the day by hand, with the commands of the base rule. It ended::

    PASS  frozen       4 of 4 items passed, 864 s
    PASS  slack        72 of 72 items passed, 867 s
    PASS  lvs          28 of 28 items passed, 3294 s
    PASS  drc          3 of 3 items passed, 4229 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS dst_chip: 31 passed; not applicable: rebuilt, levels, faults

The frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 32, the patch's list, held by goals. ``equiv``
proved the patched netlist equal to the new RTL synthesized by release 1.1's script, and
``rtl`` equal to the new RTL. ``gatesim`` passed, so the patched netlist reads IDCODE
0x2D570001 and ID 0x0D570101 and counts and clears ERROR_COUNT as the chip testbench
expects.

Every own check passed but one: check-final (54.05% at the floorplan, the 1.1 outline),
check-routed (hold buffers 4.97%, scan-data wire 6.88%), check-spares (158 groups, the ten
spares of the patch each as its list gives it, every other spare tied with its output
open), check-decap (15,028 cells kept), check-revision (each pair as the RTL's values
give it), check-keepout-gds, check-ir, check-scan (shift through all eight chains),
check-reset, check-mbist-faults, check-bondout, check-unit (the register block's
saturation among the unit testbenches), check-fingerprint and check-gds-base. The
exception is check-kit-masters (section Kit masters), which fails on release 1.1 as well.

check-fingerprint, on the revised database and GDS::

    ok   instances: all 302282 of the fingerprint, same master, location and orientation
    ok   layers: 50 layers of the fingerprint with the same checksums, 14 metal and via layers revised

check-gds-base, base GDS against revised GDS: every layer below Metal1, with its fill and
marker datatypes, is unchanged, and the masks that differ are:

.. list-table::
   :header-rows: 1

   * - mask
     - drawn shapes added, removed
     - wire added, removed (area over minimum width)
     - fill added, removed
   * - Metal1
     - 0.055, 0.113 um2 (via landings)
     - 0.3, 0.7 um
     - 31, 61 um2
   * - Metal2
     - 244.1, 103.7 um2
     - 1,220, 518 um
     - 230,348, 231,158 um2
   * - Metal3
     - 387.2, 171.0 um2
     - 1,936, 855 um
     - 439,492, 441,044 um2
   * - Metal4
     - 324.3, 260.8 um2
     - 1,622, 1,304 um
     - 628,278, 629,734 um2
   * - Metal5
     - 0, 16.6 um2
     - 0, 83 um
     - 1,089,890, 1,091,182 um2
   * - Via1, Via2, Via3, Via4
     - 26, 117, 15, 0 cuts added; 17, 80, 26, 7 removed
     -
     -

TopMetal1 and TopMetal2 are unchanged. The metal fill was made again on every metal layer
from the revised wires; its pattern is chosen by density over the whole die, so it moved
nearly everywhere, while its densities stay as at 1.1 (Metal2 43.5%, every window within
25 to 75%). The Activ and GatPoly fill is the base's, taken over placement by placement.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.1, the flow's Liberty (signed off)
     - 1.1, the kit's Liberty
     - 1.2, the kit's Liberty
   * - setup, slow corner
     - +0.664 ns
     - +0.534 ns
     - +0.533 ns
   * - hold, fast corner
     - +0.032 ns
     - -0.0207 ns, 4 endpoints
     - +0.020 ns
   * - slew, capacitance, fanout
     - 37 of 37
     - 37 of 37
     - 37 of 37
   * - workload power
     - 60.32 mW
     - not run
     - 60.88 mW
   * - IR at 1.25 times, VDD (func, shift, mbist); VSS worst
     - 1.025%, 0.788%, 1.223%; 0.932%
     - not run
     - 1.025%, 0.788%, 1.223%; 0.932%
   * - routed wire
     - 4,391,740 um
     - (same layout)
     - 4,393,753 um

Setup lost 0.131 ns to the kit's Liberty and not to the patch; hold moved from -0.021 to
+0.020 ns by the five delay gates, below 1.1's +0.032 ns, because the worst hold path is
now a coefficient register that the patch left alone (bit 711, +0.020 ns).

Worst paths from the sign-off timing reports (``scripts/worst_paths.py``; clock arrivals
in ns after the edge, "port" for a path timed from an input port's budget):

.. list-table:: Setup
   :header-rows: 1

   * - slack
     - corner
     - start
     - end
     - launch, capture
   * - 0.533
     - slow
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[3]``
     - port, port
   * - 0.537
     - slow
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[14]``
     - port, port
   * - 0.541
     - slow
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[0]``
     - port, port
   * - 0.543
     - slow
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[2]``
     - port, port
   * - 0.550
     - slow
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[1]``
     - port, port

.. list-table:: Hold
   :header-rows: 1

   * - slack
     - corner
     - start
     - end
     - launch, capture
   * - 0.020
     - fast
     - ``u_core.u_table_ram.b_capture[16]``
     - ``u_core.u_predict.bank[3].coef[711]``
     - 1.226, 1.919
   * - 0.025
     - fast
     - ``u_core.u_predict.ring[2].hist[50]``
     - ``u_core.u_predict.ring[4].hist[50]``
     - 1.456, 1.708
   * - 0.025
     - fast
     - ``u_core.u_predict.ring[0].pref[43]``
     - ``u_core.u_predict.bank[5].coef[473]``
     - 1.298, 1.781
   * - 0.026
     - fast
     - ``u_core.u_packer.index[5]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.216, 1.327
   * - 0.029
     - fast
     - ``u_core.u_packer.index[6]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.216, 1.327

The setup paths are those of func, capture and mbist, the hold paths those of all four
modes. None of the ten runs through a net of the patch.

Release run on the working build
--------------------------------

``signoff run signoff/dst_chip.toml --release -j 6`` on the same build, at commit 2308442
(whose changes after 4ae3678 are the netlist view with the antenna diodes, own checks,
records and a pending row for an own check, none an input of what sign-off judges), took
49 minutes beside ``make check-cases`` and ended::

    PASS  drc          3 of 3 items passed, 2914 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dst_chip: 31 passed; not applicable: rebuilt, levels, faults

The record check compared with runs/signoff.csv, which holds the figures of release 1.1,
and every figure lay within 2% of them. It is not the release run of release 1.2, which
belongs on the build of a clean pass.

Bad inputs
----------

``make check-cases`` on the clean pass's build at commit 81a9a01 ended without error in 28
minutes, beside the release run. Two cases are new since the working pass: a spare flop
without dont_touch, on which check-spares fails (``FAIL dont_touch on every unused spare,
the flops among them, and on every tie: spare_0_dff``), and the relabelling with one
polygon of its first copy moved, on which ``scripts/kit_labels.py`` fails (``FAIL
RM_IHPSG13_2P_1024x32_c2_bm_bist: drawn shapes differ after the edit``) and removes its
output.

Before that, ``make check-cases`` on the working build at commit 3732eb4 ended without error in 32
minutes: every own check failed on its bad input with the message its case looks for,
the release 1.1 cases and the new ones alike. The new ones are a database with one tie
cell moved (fingerprint), a GDS with one cell moved and one with an Activ fill shape
changed (GDS comparison), an RTL without ``IDCODE_VALUE`` (revision), spare lists with a
wrong net, an unknown cell and none at all (spares), a pad master with one shape changed
(kit masters), the register block with the compare at 0xFFFFFE and with a saturation that
blocks the clear (unit testbench), a small pad case with two pins swapped (kit LVS with
black boxes), and the views with the final netlist in place of the netlist view.

Views
-----

The views of the working pass were built again at commit 3732eb4, whose netlist view
keeps the antenna diodes, and ``make check-views`` read them back in the four modes at the
three corners with the kit's Liberty: setup +0.533 ns at the slow corner in func, capture
and mbist (shift +2.830 ns), hold +0.020 ns at the fast corner in every mode, each
corner's Liberty view and the LEF (3258.36 um square, 52 pins) readable. With the final
netlist in place of the netlist view, the same reading gave -0.0138 ns of hold at the table
RAM's ``B_ADDR[5]``: the SPEF names an antenna diode on that net, and without the diode the
reader drops the net's parasitics. That case is a bad input of ``make check-cases``.

Kit LVS, third attempt
----------------------

The kit's KLayout LVS deck had ended on no full-chip run before. Its runs sat in the RF MOS
mapping step, inside KLayout's netlist purge, whose time in KLayout 0.30.8 grows with the
square of the number of placements of an empty cell (the via and fill cells); a synthetic
case took 9 s for 20,000 placements and 0.1 s with the cell flattened first. The third
attempt differs in kind from the two before. ``scripts/kit_lvs_blackbox.py`` empties the
SRAM, pad, corner and pad-filler cells on both sides, keeping their pin shapes and labels
in the layout and their pins in the schematic, and the deck runs with
``scripts/kit_lvs_blackbox.rb`` loaded first, which keeps those empty cells through the
purge and flattens the empty via and fill cells before it. The standard cells and decap
are compared at device level (``make kit-lvs-blackbox``).

.. list-table::
   :header-rows: 1

   * - views
     - time, memory
     - result
   * - release 1.1 (the delivered views)
     - 47 min on one core, 3.66 GB
     - netlists match, 74 of 74 circuit pairs
   * - release 1.1 with two SRAM data inputs swapped (bad input)
     - 22 min, fill cells left out
     - mismatch, naming the two hold buffers on those nets
   * - release 1.2 (the views of the working pass)
     - 57 min on one core, 3.59 GB, beside the sign-off run
     - netlists match
   * - release 1.2 (the views of the clean pass, at 81a9a01)
     - 40 min on one core, 3.60 GB, beside the release run
     - netlists match

What it leaves out: the inside of the pads (Metal1 of the pad ring is dropped from the
layout copy, because it is the guard ring on the substrate taps) and of the SRAMs, which
the deck cannot take as the kit ships them (runs/release_1_1.rst). The small case of
``make check-cases`` (an input pad and an inverter) passes, and fails with two pins swapped.

Kit masters
-----------

``scripts/check_kit_masters.py`` compares every pad and SRAM master of the chip GDS with the
kit's GDS, geometry and labels. The comparison of release 1.1 was a script outside the
repository that compared geometry only; it is now ``check-kit-masters`` in ``make
signoff``. On release 1.1 and on the 1.2 working pass it failed::

    FAIL RM_IHPSG13_2P_1024x32_c2_bm_bist: differs from RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
      on Metal2.text (10/25) (256 labels the kit's cell lacks, 0 of its labels missing)
    FAIL RM_IHPSG13_2P_512x32_c2_bm_bist: (the same)
    check_kit_masters: FAIL 18 masters of dst_chip.gds against 5 kit files (196 s): 2 differ or are missing

The stream-out reads every macro file into one layout, where cells of the same name are
merged. The two two-port SRAM files hold 88 cells of the same names, the two single-port
files 72, and each single-port file shares 36 to 38 leaf cells with each two-port file.
Their drawn shapes agree in every pair, but 24 of the two-port cells place via cells whose
names differ between the files, so the merged cell places both sets, and
``RM_IHPSG13_2P_BLDRV_CORE`` carries labels from both files that sit 20 to 35 nm apart.
Each two-port master therefore held 256 Metal2 labels that its kit cell lacks, while an
XOR of every layer gave no area.

The GDS stage of release 1.2 mends the labels without touching a drawn shape.
``scripts/kit_labels.py`` runs after seal ring and fill: each master whose merged cells
need other labels gets its own copies of them (``RM_IHPSG13_2P_BLDRV_CORE_512x32`` and
``_1024x32``, with ``BLDRV`` and ``COLCTRL2`` above it), with the labels that its kit file
holds, and the merged originals go. It then reads its output back and fails if the drawn
polygons of any master or of the top differ from its input; ``make check-cases`` moves one
polygon of the first copy and sees it fail. The duplicated placements of the merged cells
stay, since removing them would change the shapes below Metal1 of the 1.1 masks, and so do
repeated copies of a kit label that differ only in text size or font (``TEXT.drawing`` is
held by the base comparison). On the working build it reported::

    RM_IHPSG13_2P_1024x32_c2_bm_bist: 3 subcells copied, 1 edited in place, 256 labels removed, 0 added
    RM_IHPSG13_2P_512x32_c2_bm_bist: 3 subcells copied, 1 edited in place, 256 labels removed, 0 added
    kit_labels: ok 18 masters of final.gds.new, 2 relabelled (80 s)

after which check-kit-masters passed on all 18 masters, the base comparison listed
``Metal2.text`` (512 labels removed) beside the metal and via masks of the patch, and the
fingerprint check passed. Releases 1.0 and 1.1 keep the merged labels in their GDS.

Not done, failed or not run
---------------------------

* The metal fill is made again on every metal layer, not only near the new wires, so every
  metal fill mask changes.
* The merged SRAM cells keep their duplicated placements of identical via and leaf cells,
  and labels that repeat a kit label in another size or font stay (section Kit masters).
  Releases 1.0 and 1.1 keep the 256 extra labels in each two-port master.
* The kit's extra DRC rules are left out, as at releases 1.0 and 1.1.
* Releases 1.0 and 1.1 were not rebuilt at their own commits after this change. The clean
  pass built release 1.1's final database and GDS from its commit and found them equal to
  the fingerprint; release 1.0 was not built again.
