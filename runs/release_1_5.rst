Release 1.5
===========

Release 1.5 is release 1.4 built again with its layout mended against three rules of the
kit that sign-off does not run on a die of this size. The RTL, revision 4 (IDCODE
0x4D570001, ID 0x0D570103), outline, bond-out, clock gates and flow are those of release
1.4, apart from the fill script and the spacing of the core ring.

Faults and mends
----------------

The kit's extra rules (its ``sg13g2_maximal.drc``) and recommended rules were not part of
sign-off, whose configuration leaves the extra rules out at this size, and the layouts of
releases 1.0 to 1.4 break three of them.

GFil.j asks that GatPoly fill over Activ fill extend 0.18 um past it. The fill script
placed its 4 um Activ squares and its 4 um GatPoly squares from the same region on the same
pitch, so every GatPoly square lay exactly on an Activ square. The two now stand in one
fill cell, a 4.0 um Activ square under a 4.4 um GatPoly square, on a pitch of 5.3 um. The
GatPoly squares are 0.9 um apart (GFil.c asks 0.8 um) and the Activ squares 1.3 um.

M1Fil.a1 to M5Fil.a1 ask a metal fill width of 1 um, measured euclidean. The metal fill
follows the free space of each layer and is opened by half the width on each side, which
removes every part narrower than 1 um along the axes, but a shape that steps can still
hold two corners that face each other diagonally closer than 1 um. A box around each such
neck is now cut out with room for the fill spacing, the rest is opened again, and a shape
that still narrows is dropped. On Metal1 to Metal5 of this layout the fill shapes kept
number 114,666, 192,053, 130,986, 102,023 and 125,828, and every layer keeps its global
density (43.8%, 43.7%, 47.6%, 48.5%, 47.6%) and no 800 um window outside 25 to 75%.

TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
The core ring's two 10 um lines stood 3 um apart, and on TopMetal2 they run the width of
the core at the south and north edges, two places. The ring is now 5 um apart on both
layers, so its outer line stands 2 um further out, 13.38 um from the pad cells' inner
edge. The kit's deck implements the rule as a separation between TopMetal2 and its wide
part, which finds a narrow line beside a wide one but not two wide lines, so it did not
show the ring.

New checks
----------

``make check-kit-drc`` (``scripts/kit_drc.py``) keeps the fill, no-fill, slit, TRANS,
TopMetal2, passivation and pad-marker layers of the final GDS and runs the kit's
``run_drc.py`` on them with its main, extra and recommended rules, density aside. It fails
on any marker and on any of fourteen fill and TopMetal2 rules missing from the report. The
recommended Pad.fR, which the kit's bond pad breaks against its I/O cell, is noted and not
counted, as sign-off does. On a copy with a GatPoly fill square on an Activ one, a Metal2
neck and a 2.2 um TopMetal2 line 3 um beside a 10 um one it fails::

    FAIL GFil.j: 4 markers, first edge-pair: (10,10;10,14)/(10,10;10,14)
    FAIL M2Fil.a1: 2 markers, first edge-pair: (31.717,10.8;31.2,10.8)|(30.283,11.2;30.8,11.2)
    FAIL TM2.bR: 1 markers, first edge-pair: (150,23;50,23)/(50,20;150,20)

The floorplan check now measures every TopMetal2 supply shape beside each one wider than
5 um and fails under 5 um over a run of more than 50 um. With the ring of release 1.4 on
this floorplan, and on the placed database with a VSS line added 3 um from a VDD line::

    FAIL TopMetal2 spacing beside a wide line under 5 um: {3.00 um at (336.34, 2912.98)} {3.00 um at (336.34, 335.38)} ...
    FAIL TopMetal2 spacing beside a wide line under 5 um: {3.00 um at (1629.12, 2138.98)}

Both bad inputs are in ``make check-cases``, which was not run as a whole on this build;
its lines for these two checks were run by hand and failed as listed.

The first full run of ``check-kit-drc`` on this layout failed on 72 markers of Slt.c.TM2,
the slit rule, at the bond pads, because the reduced layout had lost the passivation and
pad-marker layers that exempt them. The check now keeps them. The second run found only
108 markers of the recommended Pad.fR at the bond pads, and failed on the deck's exit
status, which is 1 on any marker. The check now fails on a non-zero status only when the
report holds no marker at all, writes the status beside the report, and can read a report
again (``--judge``). That second run's report, read again with the status 1 that the run
printed, written by hand into the status file, gives::

    note: Pad.fR_TM2: 108 markers of the kit's bond pad against its I/O cell, not counted, ...
    PASS kit rules on the fill and TopMetal2 layers: 862 rules run, no counted marker

A run took about 25 minutes on four threads beside sign-off.

Build
-----

``make gds`` at eight threads in the working checkout, with the flow inputs of 5231e26,
built every stage from synthesis in 3 hours 48 minutes, for its first 75 minutes beside
the continuous integration of that commit on four threads: clock tree 27 minutes, global
route 64, detailed route 68. Utilization at the floorplan, the eight chains (1,652 and 1,653 flops, 161 spare
flops left out) and the clock-tree figures equal release 1.4's; global route and the
stages after it differ slightly::

    [INFO FLW-0861] cts slow: setup 0.176 ns, hold -0.803 ns
    [INFO FLW-0861] grt slow: setup 0.114 ns, hold 0.156 ns
    [INFO FLW-0861] grt fast: setup 3.021 ns, hold 0.081 ns
    [INFO FLW-0861] eco_after slow: setup 0.455 ns, hold 0.146 ns
    [INFO FLW-0861] eco_after fast: setup 3.246 ns, hold 0.029 ns
    [INFO FLW-0862] eco_after: cell area 1574268 um2, 4622 hold buffers of 75475 um2 (4.79%)

The fill script wrote the GDS in 457 s.

Sign-off
--------

``signoff run signoff/dst_chip.toml --record -j 9`` ran on that build at 8809682 (whose
changes from 5231e26 are documents and a comment of the configuration) in 95 minutes,
beside the own checks on six threads and the kit rule check::

    PASS  slack        72 of 72 items passed, 684 s
    PASS  clocks       38 of 38 items passed, 2187 s
    PASS  lvs          28 of 28 items passed, 3992 s
    PASS  drc          3 of 3 items passed, 5648 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup (slow) and hold (fast), extracted, kit Liberty
     - +0.533 and +0.036 ns
     - +0.455 and +0.029 ns
   * - port registers from the clock's mean, slow: ``clk``, scan, ``tck``
     - 0.039, 0.112, 0.321 ns
     - 0.036, 0.121, 0.322 ns
   * - worst clock-pin slew, typical
     - 91.63 ps
     - 85.66 ps
   * - processing-window power, typical
     - 38.96 mW
     - 38.96 mW
   * - sign-off IR, VDD and VSS
     - 0.393% and 0.279%
     - 0.392% and 0.279%
   * - own IR, VDD in func, shift, MBIST; VSS at most
     - 1.409%, 0.961%, 0.840%; 0.944%
     - 1.397%, 0.960%, 0.850%; 0.942%
   * - DRC (main rules and density), LVS
     - 0 markers of 591 rules; 28 of 28
     - 0 markers of 591 rules; 28 of 28
   * - kit's extra and recommended rules on the fill and TopMetal2 layers
     - not run
     - no counted marker (108 Pad.fR noted)
   * - TopMetal2 ring spacing
     - 3.00 um
     - 5.00 um
   * - cells, scan chains, scan wire, hold buffers
     - 47,860; 1,652 to 1,653; 6.14%; 4.79%
     - 47,860; 1,652 to 1,653; 6.13%; 4.79%
   * - coverage, mutants with the fault test
     - 98.9%, 96.8%; 86.7%, 90%
     - 98.9%, 96.8%; 86.7%, 90%

Own checks that passed on this build: the floorplan check on the final database, routing
(hold buffers, scan wire, chains reached), the keep-out in the GDS with its seven markers,
scan shift through all eight chains of the final netlist, IR in three modes, the views read
back in every mode and corner, the kit master comparison, bond-out, spares (161 groups,
2.38%), decap (15,639 kept), revision tie pairs, the four-state reset check on the RTL and
the final netlist, and the MBIST fault test. The input-window and continuous power, gate
enable timing, unit benches, idle-hold proofs and survivor proofs had not finished when
this record was written, and the kit's LVS deck, ``make check-cases``, ``make
fingerprint`` and ``signoff run --release`` were not run.

.. figure:: release_1_5.png
   :width: 600

   The final database: macros in green, scan flops in orange, other cells in black, spare
   cells in magenta, decap in cyan, the keep-out in red.
