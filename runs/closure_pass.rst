Closure pass from a clean checkout
==================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was run on a fresh clone of commit
2aa7b25 with an empty build folder. It built the square-die chip from the RTL to the GDS
and the hand-off views in 109 minutes (synthesis 1, floorplan 4, placement 11, clock tree
6, global routing 23, detailed routing 31, ECO 18, final report 3, GDS with seal ring and
fill 5, views 7), then ran ``signoff run`` with every group in 50 minutes, with the project's own
checks beside it on four threads. The whole run took 2 hours 40 minutes and ended::

    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed as well. This is the first run that signs the chip off. Its
figures were written to runs/signoff.csv by ``--record``, so the record check was not
compared in this run.

.. image:: closure_pass.png
   :width: 600

The layout is the same as that of :doc:`square_die`: the flow is repeatable at a fixed
thread count, and the ECO stage, the fill script's density print and the IR figures came
out to the last digit as there.

What changed since the last clean pass
--------------------------------------

:doc:`clean_pass` ended SIGNOFF OPEN with electrical, routing and drc open. Each class was
fixed at its cause.

* Electrical. The slow corner's maximum RC is 1.12 times the nominal capacitance, while
  the flow and the ECO judged the nominal extraction, and the platform's Metal5
  capacitance was about half the extracted one. The flow now uses a Metal5 value fitted
  to the extraction, keeps 11% of the load and slew limits in hand (1 - 1/1.12), repairs
  slew and load again after each hold repair, and the ECO reads the extraction scaled per
  corner as sign-off does. The 335 fF hold buffer and the clock-gate enable at 2.661 ns
  are gone.
* Routing. The locked limits replaced the top routing layer, which counted the bond pads,
  with signal wire length on TopMetal1 and TopMetal2. Both are 0 um.
* DRC. The fill follows the free space of each metal along its routing direction
  (:doc:`square_die`), and pieces over 5 um are cut both ways, the fix of commit 2aa7b25.
* Outline. The die is 3258.36 um square (10.617 mm2), and ``tdo`` carries its 9.5 pF.

.. list-table::
   :header-rows: 1

   * - figure
     - :doc:`clean_pass` (942128a)
     - this run (2aa7b25)
   * - verdict
     - SIGNOFF OPEN (electrical, routing, drc)
     - SIGNOFF PASS
   * - setup slack, worst over modes and corners
     - +0.580 ns
     - +0.662 ns
   * - hold slack, fast corner
     - +0.022 ns
     - +0.032 ns
   * - slew and capacitance misses, slow corner
     - 2 and 12
     - 0 and 0
   * - DRC rules broken
     - 4 (M2.j, M2Fil.h, M3Fil.h, M4Fil.h)
     - 0
   * - die
     - 3249.60 x 3258.36 um
     - 3258.36 x 3258.36 um
   * - cell area, hold buffers
     - 1.683 mm2, 4.89%
     - 1.684 mm2, 4.86%
   * - workload power
     - 67.97 mW
     - 67.78 mW
   * - VDD drop, functional peak and MBIST at 1.25 times
     - 2.300%, 2.306% (pad-pin sources)
     - 1.071%, 1.160%

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack, slow / fast (ns)
     - other
   * - clock tree and repair
     - +0.085
     - +0.195 / +0.062
     - 4,895 hold buffers (4.76% of cell area)
   * - global route and repair
     - +0.069
     - +0.199 / +0.022
     - overflow 0, 5,011 hold buffers (4.86%)
   * - detailed route
     -
     -
     - 0 router violations
   * - ECO, extraction scaled as at sign-off
     - +0.663 before, +0.662 after
     - +0.124 / +0.031 before, +0.124 / +0.032 after
     - 9 cells upsized, 16 clock loads split over 2 buffers, 23 nets routed again,
       74 limit misses before and 63 after in the ECO's own count, pad pins and
       antenna-diode fanout included, which sign-off judges otherwise
   * - sign-off, extracted
     - +0.662 (worst over four modes and three corners)
     - +0.032 (fast corner, MBIST write enable into ``u_ring1``)
     - cell area 1.684 mm2, 4.42 m of signal wire, 67.78 mW on the workload

Worst paths
-----------

From the sign-off timing reports by ``scripts/worst_paths.py``. Clock arrivals are the
clock's latency at the launch and capture pins, in ns after the edge. "port" marks a
path timed from an input port's budget.

.. list-table:: Setup, slow corner (capture, func and mbist alike)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch
     - capture
   * - 0.662
     - ``u_core.u_predict.streaming``
     - ``u_core.u_predict.ring[5].u_cur_gate.u_gate``
     - 3.197
     - 2.118
   * - 0.762
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[21]``
     - port
     - port
   * - 0.777
     - ``u_core.u_table_ram.b_rvalid``
     - ``u_core.u_predict.load_sum[12]``
     - 3.184
     - 2.844
   * - 0.777
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.error_count[19]``
     - port
     - port
   * - 0.779
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[20]``
     - port
     - port

.. list-table:: Hold, fast corner (all four modes alike)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch
     - capture
   * - 0.032
     - ``u_core.u_mbist.bist_wen``
     - ``u_core.u_ring1.u_macro``
     - 1.276
     - 1.447
   * - 0.041
     - ``u_core.u_mbist.bist_addr[8]``
     - ``u_core.u_ring1.u_macro``
     - 1.282
     - 1.447
   * - 0.043
     - ``u_core.u_mbist.bist_addr[9]``
     - ``u_core.u_ring1.u_macro``
     - 1.273
     - 1.447
   * - 0.046
     - ``u_core.u_mbist.bist_addr[3]``
     - ``u_core.u_ring1.u_macro``
     - 1.273
     - 1.447
   * - 0.051
     - ``u_core.u_levinson.coef_addr[3]``
     - ``u_core.u_coef_ram.u_macro``
     - 1.364
     - 1.526

The worst setup path ends at a clock gate's enable, whose gated clock leaves 1.08 ns
earlier than the launching flop's. The worst hold paths run from the MBIST controller
into a ring macro's BIST port, clocked 0.17 ns after the controller.

Sign-off groups
---------------

Every group passed: lock, design, size (51,911 logic cells), structure, placement,
antenna, grid, equiv, crossings, bench, coverage (98.6% of lines, 96.4% of branches),
parasitics, electrical (37 of 37), slack (72 of 72), corners, exceptions, constrained,
clocks, sdc, macros, routing, power, gatesim (12 of 12, MBIST on the final netlist), ir,
mutants (27 of 30 and 19 of 20 with the fault testbench, 26 and 18 without), rtl, lvs (28
of 28), drc (3 of 3) and goals (7 of 7). DRC ended 56 minutes and LVS 48 minutes into the run. The notes of the
drc group say that the kit's extra rules were not run, as at a release, and that 939
markers where a bond pad meets its I/O cell were not counted.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, keep-out, pin sides, macros, layers, grid, chains (``check-final``)
     - pass: 54.07%, keep-out clear, 8 chains of 1,654 to 1,655 flops
   * - hold-buffer area (``check-routed``)
     - 4.86% of cell area (5,011 cells), limit 8%
   * - scan-data wirelength (``check-routed``)
     - 6.92% of routed wirelength, limit 8%
   * - keep-out in the filled GDS (``check-keepout-gds``)
     - pass: nothing below TopMetal1 in the box
   * - static IR at 1.25 times, functional peak (``check-ir``)
     - VDD 1.071%, VSS 0.854%, limit 2%
   * - static IR at 1.25 times, MBIST
     - VDD 1.160%, VSS 0.934%
   * - static IR at 1.25 times, shift
     - VDD 0.788%, VSS 0.623%
   * - scan shift through every chain of the final netlist (``check-scan``)
     - pass: 3,326 shift cycles, 13,374 bits out, 13,234 flops checked
   * - four-state reset check, RTL and final netlist (``check-reset``)
     - pass: 7 control outputs known after reset
   * - MBIST fault test on the final netlist (``check-mbist-faults``)
     - pass from four register starts, 294 s; run by hand from commit d9173c5 on this
       build, since the target was added after 2aa7b25

Not run or not judged
---------------------

The kit's extra DRC rules were not run. ``make check-cases`` was run afterwards on this
build (see :doc:`release_1_0`).
