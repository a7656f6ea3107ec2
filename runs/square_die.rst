Square die
==========

The flow of commit 971eaee, built from an empty build folder in the working checkout at
eight threads, in stages (``make route``, ``make finish``, ``make views``), followed by
``signoff run --only electrical,goals,routing`` and ``--only size`` (``logic_cells`` 51,911). The full ``signoff run``, the
project's own checks and ``make check-cases`` were not run on this layout.

Changes against the full pass from a clean checkout of 942128a:

* The die is square, 3258.36 x 3258.36 um, with the core from (363.84, 362.88) to
  (2894.40, 2895.48) um. The core height and the least vertical ring offset set the
  side, and the core is centred across it on the site grid.
* ``tdo`` is loaded with 9.5 pF.
* Repair judges the slow corner's load. Extraction on the clean pass gave Metal5
  0.142 fF/um against the platform's 0.086 (fit of extracted load against routed length
  per layer over 387 nets), and the nets over 300 fF there were routed around macros,
  1,500 to 1,840 um long for 730 to 910 um of bounding box and mostly on Metal4 and
  Metal5. The flow now takes the fitted Metal5 value, keeps 11% of the load and slew
  limits in hand (1 - 1/1.12), and repairs slew and load again after hold repair, since
  the worst net of the clean pass was a delay cell driving 1,610 um.
* The ECO reads the extraction for each corner with capacitance scaled as sign-off
  scales it (1.12, 1.00, 0.88).
* Fill follows the free space of each metal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Clean pass (942128a)
     - Square die
   * - die
     - 3249.60 x 3258.36 um
     - 3258.36 x 3258.36 um
   * - setup, slow (ECO stage figures)
     - +0.580 ns (sign-off)
     - +0.662 ns
   * - hold, fast (ECO stage figures)
     - +0.022 ns (sign-off)
     - +0.032 ns
   * - slew and load misses at the slow corner, pads aside
     - 13 (sign-off)
     - 0 (sign-off electrical)
   * - hold buffers
     - 4.89%
     - 4.86%
   * - Metal2 density, global
     - 29.1% (sign-off)
     - 43.7% (fill script)
   * - signal wire on TopMetal1 and TopMetal2
     - not measured
     - 0 um (sign-off routing)

The ECO stage's report before its edits listed 74 slew, load and fanout misses with pad
pins (30 without), and 63 after (21 without, all fanout over 8 on nets that carry antenna
diodes). Sign-off counts diodes as load but not as fanout, and reads::

    FAIL  electrical   37 of 38 items passed, 209 s
            fail pending/*: nothing fails under the pending row dst_chip:electrical:*: remove the row
            note: antenna diodes count as capacitance, and not as fanout
    PASS  routing      5 of 5 items passed, 380 s

The goals group reported only that the partial run measured no size or bench figures.
The fill script printed, per layer, global density and the lowest 800 um window:
Metal1 43.8% (41.1%), Metal2 43.7% (39.0%), Metal3 47.7% (43.9%), Metal4 48.5% (43.2%),
Metal5 47.6% (44.1%), TopMetal1 46.5% (34.9%), TopMetal2 44.4% (35.5%), in 181 s.
``make check-floorplan`` passed on the placed database (54.07%) and
``make check-keepout-gds`` on the filled GDS.

The layout picture is runs/square_die.png.

Not run: sign-off's timing, DRC, LVS, IR, bench and netlist groups on this layout, and
the project's IR, scan, reset and routed checks. A DRC run of an earlier version of the
fill on the clean-pass GDS met every density rule and failed on off-grid, acute and
over-wide Metal2 and Metal4 fill shapes, which the committed version drops.


Later runs on this layout
-------------------------

``make check-ir`` (its three scripts run by hand on the square-die database, the
activity tables copied from the clean-pass build, since the RTL and testbench are the
same) passed in the functional peak and MBIST:

.. list-table::
   :header-rows: 1

   * - mode
     - VDD
     - VSS
   * - functional peak, 84.54 mW at 1.25 times
     - 1.071%
     - 0.854%
   * - MBIST, 127.60 mW at 1.25 times
     - 1.160%
     - 0.934%

The VDD dead end of the clean-pass layout is gone, since the square core moved every
macro and rail end. The shift mode was not run here.

``signoff run --only drc`` on this GDS failed on the fill alone::

    FAIL  drc          3 of 7 items passed, 2716 s
      fail rule/M2Fil.a2: 8801 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
      fail rule/M3Fil.a2: 2441 ...
      fail rule/M4Fil.a2: 391 ...
      fail rule/M5Fil.a2: 63 ...

The rule takes the larger side of each fill shape's bounding box. The fill script meant
to cut every piece over 5 um both ways, but KLayout's two-argument ``with_bbox_max``
takes a size to match and an inverse flag, so the selection of large pieces was empty
and the filter after it let every piece through. With the flag given (commit 2aa7b25)
no fill shape of Metal1 to Metal5 is over 5 um, the densities moved by 0.1% at most
(Metal2 43.6%, lowest window 39.0%), and the drc group passed on the GDS filled again
from the same stream-out::

    PASS  drc          3 of 3 items passed, 2648 s
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
      note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell
