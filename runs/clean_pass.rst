Full pass from a clean checkout
===============================

``make signoff NUM_CORES=8`` was run on a fresh clone of commit 942128a with an empty
build folder. It built the chip from the RTL to the GDS and the hand-off views in 96
minutes (synthesis 1, floorplan 3, placement 14, clock tree 6, global routing 18,
detailed routing 22, ECO 19, final report 4, GDS with seal ring and fill 7, views 2),
then ran ``signoff run`` with every group in 44 minutes and the project's own
checks in 19 minutes, 2 hours 39 minutes in all.

.. image:: clean_pass.png
   :width: 600

The flow up to detailed routing gives exactly the netlist of :doc:`final_pass`; the
final netlists of the two builds were compared and are equal. The ECO stage
(:doc:`eco_trial`) is new in this run.

First attempt
-------------

A clean clone of 5bc4933 stopped after the final report, at the fill step::

    ERROR: ValueError: not enough values to unpack (expected 4, got 0)
      scripts/seal_fill.py:44

The Makefile read the outline from outline.mk when make started, before the floorplan
had written it, so the fill step got an empty core and die. It now reads the file when
the recipe runs (commit ad090cb). With that fix in the working tree, ``make signoff``
went on from the GDS stage of the same build and ended SIGNOFF OPEN, with every own
check passing and the sign-off figures of :doc:`final_pass` repeated to the last digit
(setup +0.568 ns, hold +0.004 ns, 67.96 mW).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack, slow / fast (ns)
     - other
   * - clock tree and repair
     - +0.352
     - +0.094 / +0.083
     - 4,847 hold buffers (4.72% of cell area)
   * - global route and repair
     - +0.093
     - +0.213 / +0.116
     - overflow 0, 5,043 hold buffers (4.89%)
   * - detailed route
     -
     -
     - 0 router violations
   * - ECO, on its own extraction
     - +0.904 before, +0.915 after
     - +0.068 / +0.020 before, +0.087 / +0.031 after
     - 21 cells upsized, 3 load buffers, 3 clock buffer copies, 2 hold buffers,
       58 nets routed again, 0 router violations
   * - sign-off, extracted
     - +0.580 (worst over four modes and three corners)
     - +0.022 (fast corner, into the table RAM's port B address)
     - cell area 1.683 mm2, 4.43 m of signal wire, 67.97 mW on the workload

Sign-off
--------

The tool's last line and the checks that did not pass::

    SIGNOFF OPEN dst_chip (not signed off): 27 passed; open: routing, drc, electrical;
        not applicable: frozen, rebuilt, levels, faults
    OPEN  electrical   21 of 37 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst
            u_core.u_predict.bank[2].u_gate.u_gate/GATE 2.661 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_pad_tdo/pad
            1.025e+04 fF (at most 1e+04), hold33964/X 335.2 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_tdo/pad
        (the same in shift, capture and mbist; fanout passes at every corner)
    OPEN  routing      5 of 6 items passed (top_layer: the 48 bond pads on TopMetal2)
    OPEN  drc          3 of 7 items passed (M2.j, M2Fil.h, M3Fil.h, M4Fil.h)
    PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20 in control logic)
    PASS  lvs          28 of 28 items passed

Every other group passed: lock, design, size, structure, bench, equiv, rtl, placement,
crossings, antenna, coverage (98.6% of lines, 96.4% of branches), grid, parasitics,
slack (72 of 72), corners, power, constrained, gatesim (12 of 12, MBIST on the final
netlist), clocks, exceptions, sdc, macros, ir, goals and record. runs/signoff.csv still
holds the figures that :doc:`final_pass` recorded; this run's lie within the record
check's tolerances (slack within 0.197 ns, which is 2% of the period, the others within
2%).

Against :doc:`final_pass`, the ECO stage mended the three clock buffers with 16 loads,
the macro pins over their slew limits at the typical and fast corners, and all but 2 of
the 19 slew and 11 of the 22 load misses at the slow corner. What is left at the slow
corner was judged by the ECO on the nominal extraction, while sign-off takes the
capacitance 1.12 times there; the ECO should judge with that margin. The pad of ``tdo``
has no fix in the kit.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization, keep-out, pin sides, macros, layers, grid, chains (``check-final``)
     - pass: 54.07%, keep-out clear, 8 chains of 1,654 to 1,655 flops
   * - hold-buffer area (``check-routed``)
     - 4.89% of cell area (5,045 cells), limit 8%
   * - scan-data wirelength (``check-routed``)
     - 7.00% of routed wirelength, limit 8%
   * - keep-out in the filled GDS (``check-keepout-gds``)
     - pass: nothing below TopMetal1 in the box
   * - static IR at 1.25 times, functional peak (``check-ir``)
     - VDD 1.649%, VSS 0.910%, limit 2%
   * - static IR at 1.25 times, MBIST
     - VDD 1.614%, VSS 0.819%
   * - static IR at 1.25 times, shift
     - VDD 0.754%, VSS 0.688%
   * - shift through every chain of the final netlist (``check-scan``)
     - pass: 13,374 bits out, 13,234 flops checked
   * - four-state reset check, RTL and final netlist (``check-reset``)
     - pass: 7 outputs known after reset on both

The IR figures use the typical corner, pads as sources at the grid's landings beside
them, activity from the testbench on the RTL, and parasitics estimated from placement.
``make check-cases`` is not part of ``make signoff``. It was run afterwards on the same
build with the checks of commit 32aeccd (the last to change them), and every bad input
failed its check: the rotated macro, the keep-out with Metal1 in it, the placed
database without wires, the flood of hold buffers, the scan branch, the activity table
that cannot be read and the one that toggles everything, the reset bad input on
``out_valid``, the cut and the crossed chain, and the netlist with swapped scan inputs.

Not run or not met
------------------

The kit's extra DRC rules were left out (``extra_rules = false``), as in
:doc:`final_pass`. The metal density of the central logic stays under the kit's
minimum. The misses are in signoff/pending with their figures.
