Revision 3 through global routing
=================================

After release 1.2 the Makefile builds the design from the RTL by the full flow again, with
the kit's own Liberty for the standard cells, pads and SRAMs in every stage (synthesis,
outline, placement repair, clock tree, hold repair, routing repair, ECO and views). This
run takes the revision 3 RTL, which differs from release 1.2 only in its tie values,
through the clock tree and global routing, to see where the new base starts. It is not a
full pass and decides no sign-off figure.

.. image:: revision_3_place.png
   :width: 600

The picture is the placed database (``make picture``): macros in green, scan flops in
orange, other cells in black, decap in cyan, spare groups in magenta, the keep-out in red.

Run
---

``make grt NUM_CORES=8`` at commit 60bbf87 from an empty build folder took 39 minutes:
synthesis 1, floorplan 2, placement 11, clock tree 8 and global routing 14. The timing of
each mode at the slow and fast corners, and of ``func`` at the typical corner, was then
read from the clock-tree and global-route databases by ``make -j3 stage-timing
TIMING_STAGE=cts`` and ``TIMING_STAGE=grt`` (scripts/stage_timing.tcl: one session per
mode and corner, the kit's Liberty, the mode's sign-off SDC, parasitics estimated from
placement or from the global routes).

The flow was run again from synthesis at b6d9327, after the unused SRAM Liberty lists left
flow/config.mk: every stage figure below, the wirelength and the hold buffers came out
the same.

Synthesis with the kit's Liberty gave 62,283 cells, 13,261 of them scan flops, which fill
the fixed core to 53.93% at the floorplan (release 1.1: 54.05%).

Timing by mode
--------------

Worst slack in ns, with no failing endpoint in any mode or corner:

.. list-table::
   :header-rows: 1

   * - mode
     - clock tree, setup slow
     - clock tree, hold fast
     - global route, setup slow
     - global route, hold fast
   * - func
     - +0.465
     - +0.118
     - +0.082
     - +0.123
   * - capture
     - +0.465
     - +0.118
     - +0.082
     - +0.123
   * - mbist
     - +0.465
     - +0.118
     - +0.082
     - +0.123
   * - shift
     - +2.826
     - +0.118
     - +3.175
     - +0.123

Hold at the slow corner is +0.354 ns after the tree and +0.368 ns after global routing,
setup at the fast corner +3.04 ns or more. The flow's own figures, with the flow SDC that
covers every mode at once, were::

    [INFO FLW-0861] cts slow: setup -0.022 ns, hold 0.156 ns
    [INFO FLW-0861] cts fast: setup 3.199 ns, hold 0.051 ns
    [INFO FLW-0861] grt slow: setup 0.091 ns, hold 0.196 ns
    [INFO FLW-0861] grt fast: setup 3.034 ns, hold 0.120 ns

Global-route parasitics read setup about 0.4 ns worse than placement's, as on earlier
passes, and extraction after detailed routing gave it back there.

Clock tree
----------

In ``func`` (the other modes give the same tree):

.. list-table::
   :header-rows: 1

   * - clock
     - buffers and inverters
     - gates
     - sinks
     - insertion delay, slow (ns)
     - insertion delay, fast (ns)
     - worst skew, launch to capture, slow (ns)
   * - ``clk``
     - 6,601
     - 88
     - 13,104
     - 1.65 to 3.16 (global route 2.74 to 4.94)
     - 0.71 to 1.37 (global route 1.42 to 2.42)
     - 1.83 (global route 2.34)
   * - ``ring_clk``
     - 36
     -
     - 98
     - 0.91 to 1.18 (1.70 to 2.12)
     - 0.39 to 0.50 (0.90 to 1.11)
     - 0.57 (0.72)
   * - ``tck``
     - 40
     -
     - 89
     - 0.72 to 1.02 (1.14 to 1.50)
     - 0.31 to 0.43 (0.54 to 0.71)
     - 0.59 (0.66)

Buffers and inverters include the tree's dummy loads. The insertion delay spans every
sink, the SRAM clock pins and the filter's gated branches included; the skew between
registers that exchange data is the last column.
``out_clk`` is generated from a register and has no tree of its own. The clock network's
power at the typical corner, with the tool's default activity, is 40.4 mW on placement
parasitics and 48.9 mW on global-route parasitics; sign-off measured 30.3 mW for the clock
class of release 1.2 with the workload's activity on the extracted layout, so these
figures compare stages, not releases.

Global routing
--------------

No overflow after five extra iterations, at 14.05% usage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          539586        178447           33.07%             0 /  0 /  0
    Metal3          940979        243043           25.83%             0 /  0 /  0
    Metal4         1331842        139389           10.47%             0 /  0 /  0
    Metal5         1616012         61200            3.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6092668 um

Hold buffers
------------

Hold repair after the tree found more endpoints than at release 1.1, and the hold-buffer
share rose towards the 8% limit:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (cbd10fc)
     - revision 3 (60bbf87)
   * - endpoints with hold violations before repair
     - 3,946
     - 6,292
   * - hold buffers after the tree
     - 5,005 (4.80% of cell area)
     - 7,351 (6.88%)
   * - hold buffers after global routing
     - 5,190 (4.97%)
     - 7,562 (7.05%)

Most endpoints are scan data inputs, worst about -3.5 ns before repair in both runs, as
the flow repairs shift-mode hold with ``scan_en`` free. At the fast corner the kit's
standard-cell Liberty and the flow's copy differ in the delay and transition tables of ten
cells by 0.7% at most (0.3% for the scan flop ``sg13g2_sdfrbp_1``, 5% in one constraint
entry of ``sg13g2_dfrbpq_1``), in pin capacitances by less than 0.01%, and otherwise in
power tables (compared table by table), so the Liberty change alone does not explain the
rise. The cause is not yet traced. Release 1.3 must keep the share under 8% after
the ECO stage, with the gates' own buffers added.

Not done
--------

Detailed routing, the ECO stage, GDS and sign-off were not run on this build. No IR, DRC or
LVS figure exists for it.
