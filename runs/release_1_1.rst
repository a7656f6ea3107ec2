Release 1.1
===========

Release 1.1 keeps the function, outline and bond-out of release 1.0 and adds what a
metal-only change needs: 158 spare groups, twelve revision tie pairs, 15,028 decap cells,
no-fill markers over the process-monitor keep-out and supply pad names that match their
sides. Three clean passes of ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` were made,
each on a fresh clone with an empty build folder and an empty HOME. The first (789c227)
and the second (baadc06) failed; the third (cbd10fc) passed with every own check, and
release 1.1 is its build. That checkout was then brought to commit 7dff023, whose
changes after cbd10fc are runs/signoff.csv and the layout picture only, and on that build
``signoff run signoff/dst_chip.toml --release`` ended SIGNOFF PASS (section Release run).

.. image:: release_1_1.png
   :width: 600

The picture is the final database of the third pass: spare cells in magenta, decap in
cyan, scan flops in orange, other cells in black, plain fill left out.

Third clean pass (cbd10fc)
--------------------------

The pass built the chip from the RTL to the views in 95 minutes and ran ``signoff run``
with the own checks beside it, 152 minutes in all. It ended::

    PASS  drc          3 of 3 items passed, 3368 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed: check-final (outline against the 1.0 values, 54.05% at the
floorplan), check-routed (hold buffers 4.97%, scan-data wire 6.89%), check-spares
(158 groups, 2.15% of the cell area, farthest cell 141.3 um from a group), check-decap
(all 15,028 decap cells of the placement in the final database), check-revision,
check-keepout-gds (the seven no-fill markers cover the keep-out), check-ir, check-scan
(8 chains of 1,654 to 1,655 flops, 158 spare flops left out, shift through every chain),
check-reset, check-mbist-faults and check-bondout (72 pads with the cell, function and
bond-pad centre of release 1.0). The ECO stage's extraction found two spare tie nets in
pieces and whole after one reordering::

    [INFO FLW-0885] extraction attempt 1: 2 partly extracted nets (spare_126_lo_0 spare_77_lo_1)
    [INFO FLW-0885] extraction attempt 2: 0 partly extracted nets ()

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.0 (2aa7b25)
     - release 1.1 (cbd10fc)
   * - logic cells, cell area
     - 51,911, 1.684 mm2
     - 51,970, 1.707 mm2 (spares included, decap and fill not)
   * - utilization at the floorplan; final cells and macros over the core
     - 54.07%; 59.67%
     - 54.05%; 59.46% without spares and decap, 60.03% with the spares, 62.44% with the
       decap as well
   * - spare groups, decap cells
     - none
     - 158 groups (3,002 cells, 36,694 um2, 2.15% of cell area), 15,028 decap cells
       (8,362 decap_8, 6,666 decap_4, 154,583 um2, 2.4% of the core), 0.561 nF of gate
       capacitance
   * - setup slack, worst over modes and corners
     - +0.662 ns
     - +0.664 ns
   * - hold slack, fast corner
     - +0.032 ns
     - +0.032 ns
   * - hold buffers
     - 4.86%
     - 4.97% (5,191 cells)
   * - workload power
     - 67.78 mW
     - 60.32 mW
   * - IR drop at 1.25 times each mode
     - VDD 1.071% func, 1.160% mbist, 0.788% shift; VSS 0.934% at most
     - VDD 1.025% func, 1.223% mbist, 0.788% shift; VSS 0.932% at most (mbist)
   * - signal wire length
     - 4.42 m
     - 4.39 m
   * - sign-off drc and lvs time (each from the start of the run, 8 threads)
     - 3,332 s, 2,875 s
     - 3,368 s, 3,008 s

Setup and hold keep the margins of release 1.0 within 2 ps. The worst setup path is
again timed from the ring port's budget, and the worst hold path runs from the table
RAM's capture register into the prediction filter's coefficient bank. The workload power
is 7.5 mW lower than 1.0's, close to the first pass's 60.47 mW; this record does not
break it down. IR drop rose by
0.063 points in MBIST, the mode with the most current, and stays under two thirds of the
limit.

.. list-table:: Flow figures
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack, slow / fast (ns)
     - other
   * - placement
     - ideal clocks, as in 1.0
     -
     - 158 spare groups (55 of them added for reach), 15,028 decap cells
   * - clock tree and repair
     - +0.150
     - +0.141 / +0.102
     - 5,005 hold buffers (4.80%)
   * - global route and repair
     - +0.126
     - +0.195 / +0.109
     - overflow 0, 5,190 hold buffers (4.97%)
   * - ECO
     - +0.664 before and after
     - +0.078 / +0.012 before, +0.079 / +0.032 after
     - 201,094 fill cells removed and every decap kept, 12 drivers upsized or loads
       buffered, 1 hold buffer, 31 nets routed again, no second round
   * - sign-off
     - +0.664
     - +0.032 (fast)
     - 4.39 m of signal wire

From the sign-off timing reports by ``scripts/worst_paths.py``; clock arrivals in ns after
the edge, "port" for a path timed from an input port's budget.

.. list-table:: Setup, slow corner (capture, func and mbist alike)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch / capture clock
   * - 0.664
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[3]``
     - port
   * - 0.667
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[14]``
     - port
   * - 0.671
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[0]``
     - port
   * - 0.673
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[2]``
     - port
   * - 0.680
     - ``u_core.u_ring_if.ring_addr[6]``
     - ``u_core.u_regs.frame_count[1]``
     - port

.. list-table:: Hold, fast corner (every mode)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch / capture clock
   * - 0.032
     - ``u_core.u_table_ram.b_capture[6]``
     - ``u_core.u_predict.bank[3].coef[708]``
     - 1.242 / 1.883
   * - 0.034
     - ``u_core.u_table_ram.b_capture[6]``
     - ``u_core.u_predict.bank[4].coef[708]``
     - 1.242 / 1.880
   * - 0.040
     - ``u_core.u_table_ram.b_capture[6]``
     - ``u_core.u_predict.bank[5].coef[708]``
     - 1.242 / 1.872
   * - 0.047
     - ``u_core.u_predict.tab_addr[6]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.283 / 1.314
   * - 0.048
     - ``u_core.u_mbist.bist_addr[0]``
     - ``u_core.u_ring1.u_macro``
     - 1.244 / 1.448

Release run
-----------

On the build of the third pass, at commit 7dff023, were run:

* ``make views NUM_CORES=8``, which found every stage and view up to date and rebuilt
  nothing,
* ``signoff run signoff/dst_chip.toml --release -j 8 --out build/signoff/release``, and
* ``make check-cases NUM_CORES=4`` beside it.

The tool's last line::

    SIGNOFF PASS dst_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every group passed, the record check among them (21 of 21 figures within 2% of
runs/signoff.csv, as the third pass recorded them). The run took 60 minutes at eight
threads beside the bad-input checks, DRC being the last group to end (3,623 s). At a
release the fault test does not count, so the mutants group names 13, 15, 22, 27, 90 and
112 as survivors, and the bars are met by the chip testbench alone (86.7% of all, 90% in
control logic). The drc group notes that the kit's extra rules were not run and that 939
markers where a bond pad meets its I/O cell were not counted, as at release 1.0.
``make check-cases`` passed in 35 minutes beside it.

All eighteen files of the integration notes, section Hand-off views, are in
build/dst_chip/views. ``dst_chip.gds`` and ``dst_chip.v`` equal the GDS and netlist that
sign-off judged (compared byte for byte), and ``dst_chip_lvs.cdl`` holds the 15,028 decap
cells. The views were read back in OpenROAD for ``func``: the netlist with its SDC and the
SPEF of each corner, clocks propagated, gave +0.664 ns of setup at the slow corner and
+0.032 ns of hold at the fast corner, each Liberty corner one cell, and the LEF a 3258.36
um square macro with 52 pins. The other modes were not read back for this release.

First clean pass (789c227)
--------------------------

``make signoff`` on a fresh clone of commit 789c227 built the chip from the RTL to the
views in 116 minutes and ran ``signoff run`` and the own checks beside it, 162 minutes in
all. It ended::

    SIGNOFF FAIL dst_chip (not signed off): 25 passed; failed: grid, ir, parasitics, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Two own checks failed as well (``check-spares`` and ``check-ir``), and every other own
check passed. That pass had 128 spare groups and 15,107 decap cells.

Failures and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~

* Grid and IR. ``global_connect`` leaves dont_touch instances alone, so the supply pins
  of every spare gate and tie (2,304 cells) and of the 24 revision tie cells stayed on no
  net. Sign-off's grid check found 4,656 such pins, and the IR check could not count their
  current::

      fail pins: 4656 supply pins are on no net of their kind (global_connect ties cells
      that were added late): spare_127_tiehi_0/VDD, spare_127_tiehi_0/VSS, ...

  Fix: ``dst_global_connect`` (flow/supplies.tcl) lifts the flag while it connects, and
  replaces ``global_connect`` in the power grid, spare, decap and ECO steps.
* Parasitics, and the own IR check. One spare tie net, ``spare_93_lo_2``, came out of
  extraction in two pieces. Its routed wire is whole (sign-off's routing check passed,
  5 of 5), but the inverter inputs of that group had no resistive path to the tie. The
  own IR check aborts on any partly extracted driver, as it should. The cause, found after
  this run (see the development rerun below), is the order of the net's paths, not its
  shapes. Fix: the ECO stage extracts its written database in a separate process and
  writes the paths of a partly extracted net again in another order until extraction
  reaches every pin.
* Electrical. ``place31101/X``, a ``sg13g2_buf_1`` at (759.4, 1451.5) um that drives a
  ``sg13g2_buf_4`` 745 um away on the MBIST address of ``u_ring4``, read 327 fF against
  300 fF at the slow corner. Before the ECO it read 299 fF (0.2637 pF of wire times
  1.12), and the ECO's reroute of a neighbouring net lengthened the wire to 0.2887 pF.
  The ECO judged limits only before its own routing. Fix: a second ECO round repairs the
  limit misses that its routing left, with the same upsizing as the first.
* ``check-spares`` reach. Three hold buffers put into the 20 um channel between
  ``u_ring0`` and ``u_ring1`` after placement stood 230.5 um from the nearest group
  (``hold34528`` at (1160.9, 516.0) um). The groups were placed where logic stood at
  global placement, and that channel held none. Fix: short rows between macros count as
  logic when the groups are placed. On the global placement of this run the script then
  gives 129 groups, two of them in that channel at (1168.9, 370.4) and (1167.4, 565.0) um.
  The second pass showed that rule too narrow, and it was replaced (see that section).

What passed
~~~~~~~~~~~

Every other group passed, among them slack 72 of 72, drc 3 of 3 with density, lvs 28 of
28, routing, antenna, clocks, crossings, gatesim (which reads IDCODE and ID on the final
netlist), equiv and rtl, and goals 7 of 7 on the fixed outline (die 3258.36 um square,
10.617 mm2, side difference 0). Own checks that passed: check-final (outline against the
1.0 values, 54.05% at the floorplan, chains 1,654 to 1,655 flops with 128 spare flops left
out), check-routed (hold buffers 5.07%, scan-data wirelength 6.95%), check-decap (all
15,107 decap cells of the placement in the final database), check-revision (every pair
side by side, only the cell of the release's value connected), check-keepout-gds (the
seven no-fill markers cover the keep-out), check-scan (shift through all eight chains,
128 spare flops left out), check-reset, check-mbist-faults and check-bondout (72 pads with
the cell, function and bond-pad centre of release 1.0).

.. list-table:: First pass against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (2aa7b25)
     - this run (789c227)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (grid, ir, parasitics, electrical)
   * - logic cells, cell area
     - 51,911, 1.684 mm2
     - 51,970, 1.701 mm2 (spares included, decap and fill not)
   * - utilization at the floorplan; final cells and macros over the core
     - 54.07%; 59.67%
     - 54.05%; 59.94% with the spares, 62.37% with the decap as well (155,304 um2, 5.9%
       of the free sites at placement)
   * - spare groups, decap cells
     - none
     - 128 groups (2,432 cells, 1.75% of cell area, farthest cell 230.5 um), 15,107 decap
       cells (8,389 decap_8, 6,718 decap_4), 0.564 nF of gate capacitance
   * - setup slack, worst over modes and corners
     - +0.662 ns
     - +0.570 ns
   * - hold slack, fast corner
     - +0.032 ns
     - +0.049 ns
   * - hold buffers
     - 4.86%
     - 5.07%
   * - workload power
     - 67.78 mW
     - 60.47 mW (clock network 30.0 mW against 37.3)
   * - IR drop
     - VDD 1.071% func, 1.160% mbist, 0.788% shift
     - not measured (the check could not run)
   * - signal wire length
     - 4.42 m
     - 4.39 m
   * - sign-off drc and lvs time (each from the start of the run, 8 threads)
     - 3,332 s, 2,875 s
     - 3,242 s, 2,925 s

Setup lost 92 ps against release 1.0. The worst path moved from a register-to-register
path at +0.662 ns to ``u_predict.read_index`` into ``wrong_sel`` at +0.570 ns, with a
launch clock 0.38 ns later than the capture clock. Hold at the fast corner gained 17 ps.
The workload power fell by 7.3 mW, all of it in the clock network (30.0 mW against 37.3
mW). Sequential, combinational, macro and pad power equal those of release 1.0 within
0.01 mW. The clock tree was built again on the new placement and came out with less
power; the record does not break that down further.

Flow figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack, slow / fast (ns)
     - other
   * - placement
     - -0.64 (ideal clocks, as in 1.0)
     -
     - 128 spare groups, 12 tie pairs within 8 um of their loads, 15,107 decap cells
   * - clock tree and repair
     - +0.279
     - +0.140 / +0.059
     - 5,065 hold buffers (4.88%)
   * - global route and repair
     - +0.072
     - +0.105 / +0.105
     - overflow 0, 5,280 hold buffers (5.07%)
   * - ECO
     - +0.572 before, +0.570 after
     - -0.152 / -0.029 before (``u_table_ram`` BIST address), +0.090 / +0.049 after
     - 201,619 fill cells removed and every decap kept, 12 drivers upsized or loads
       buffered, 1 hold buffer, 26 nets routed again
   * - sign-off
     - +0.570
     - +0.090 / +0.049
     - 4.39 m of signal wire, 0 router violations

Worst paths
~~~~~~~~~~~

From the sign-off timing reports by ``scripts/worst_paths.py``; clock arrivals in ns after
the edge, "port" for a path timed from an input port's budget.

.. list-table:: Setup, slow corner (capture, func and mbist alike)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch / capture clock
   * - 0.570
     - ``u_core.u_predict.read_index[2]``
     - ``u_core.u_predict.wrong_sel[8]``
     - 3.385 / 3.003
   * - 0.579
     - ``u_core.u_ring_if.ring_addr[5]``
     - ``u_core.u_regs.frame_count[2]``
     - port
   * - 0.580
     - ``u_core.u_ring_if.ring_addr[5]``
     - ``u_core.u_regs.frame_count[3]``
     - port
   * - 0.581
     - ``u_core.u_ring_if.ring_addr[5]``
     - ``u_core.u_regs.frame_count[0]``
     - port
   * - 0.590
     - ``u_core.u_ring_if.ring_addr[5]``
     - ``u_core.u_regs.frame_count[14]``
     - port

.. list-table:: Hold, fast corner (every mode)
   :header-rows: 1

   * - slack (ns)
     - startpoint
     - endpoint
     - launch / capture clock
   * - 0.049
     - ``u_core.u_packer.index[6]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.386 / 1.498
   * - 0.051
     - ``u_core.u_packer.channel[2]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.376 / 1.498
   * - 0.053
     - ``u_core.u_packer.index[5]``
     - ``u_core.u_table_ram.g_512x32.u_macro``
     - 1.386 / 1.498
   * - 0.056
     - ``u_core.u_sequencer.plain_frame``
     - ``u_core.u_fifo_ram.g_1024x32.u_macro``
     - 1.343 / 1.516
   * - 0.067
     - ``u_core.u_framer.ring_wr_addr[1]``
     - ``u_core.u_ring1.u_macro``
     - 1.375 / 1.463

Development rerun from the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build of this run was copied and run again from the ECO stage with the fixes of
commits c38279f and 99e552b (placement, clock tree and routing kept, so the spare-group
fix was not in it). The ECO's first round repeated this run to the digit, and its second
round then found what sign-off had found::

    [INFO FLW-0880] ECO: 1 limit pins and 1 partly extracted nets after the first round (spare_93_lo_2)
    [INFO FLW-0875] place31101: sg13g2_buf_1 to sg13g2_buf_2
    [INFO FLW-0869] ECO second round: 75 limit misses, 1 partly extracted nets (spare_93_lo_2)

``signoff run --only grid,electrical,parasitics,ir,slack`` on that database::

    PASS  grid         11 of 11 items passed, 147 s
    FAIL  parasitics   0 of 3 items passed, 233 s
            fail slow_1p08V_125C: 1 of 82206 loaded nets have no or partial parasitics
            (unrouted or open?): spare_93_lo_2
    PASS  electrical   37 of 37 items passed, 234 s
    PASS  slack        72 of 72 items passed, 235 s
    PASS  ir           2 of 2 items passed, 1016 s
            drop/VSS: 0.42717 % (at most 1.6), 5.13 mV
            drop/VDD: 0.55467 % (at most 1.6), 6.66 mV

So the supply and capacitance fixes hold, and the parasitics failure does not: routed
again from fresh guides, ``spare_93_lo_2`` came out with the same wire. The first
diagnosis, a Metal2 segment that ends in the middle of another, was wrong. A point put
into that segment where the other one meets it left the extracted network unchanged::

    *RES
    11 *210508:A *94150:60 20.2992
    12 *94150:60 *210509:A 20.9328
    13 *94150:60 *94150:69 5.9048

Node 69 is the lower end of the Metal2 wire at x = 2257.92 um, where four Metal2 wire
ends and a Via1 meet at (2257.92, 1449.84) um, and it joins none of them. Extraction first
orders each net's wire into a tree: it finds each contact between two wire pieces, drops
the contacts that close a loop, and at a point with several contacts it may swap which
of them it drops. Which contacts survive depends on the order in which the net's paths
are stored. That reading of the ordering code was not traced further, but the order
dependence was shown directly. The same
shapes with the two vertical wires stored first, with them joined into one path, or with
all paths in reverse order all extracted as one network, and so did the reverse order
written by the flow's own procedure (``dst_wire_reorder``) on the final database of this
rerun. The wire is therefore left as the router made it, and the ECO stage changes only
the order of its paths. Extraction also writes its ordered wires back into the database
that it measures. For that reason the ECO stage now extracts its written database in a
process of its own, so its second round starts from the router's wires.

The same build was run again from the ECO stage with commit baadc06. Its extraction
loop found the net in pieces once in each round and whole after its paths were written in
reverse order::

    [INFO FLW-0885] extraction attempt 1: 1 partly extracted nets (spare_93_lo_2)
    [INFO FLW-0885] extraction attempt 2: 0 partly extracted nets ()
    [INFO FLW-0881] ECO: 0 partly extracted nets ()

It is found again in the second round because detailed routing writes back every net's
wire in its own order, so the paths are put in order again after the last routing.
``signoff run --only grid,parasitics,electrical,slack,routing,antenna`` on that final
database passed all six groups (parasitics 3 of 3, slack 72 of 72, setup +0.570 ns, hold
+0.049 ns).

Second clean pass (baadc06)
---------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone of commit baadc06,
with an empty build folder and an empty HOME, took 2 hours in all. Sign-off passed::

    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed except one item of ``check-spares``::

    FAIL reach: every standard cell within 150 um of a group centre (82577 cells, farthest
    175.3 um: hold34351 at (1985.0, 527.3), group 86), 3 cells farther

The three cells are hold buffers in the 210 um wide channel between ``u_ring1`` and
``u_fifo_ram``. Its rows are too long for the rule of the first fix, which counted only
rows shorter than 100 um as channel rows, and no logic stood there at global placement,
so the only group in it sat at its lower end. Fix (commit cbd10fc): the groups are held
within 140 um of every row point of the core outside the macros, their halos and the
keep-out, rather than of the logic at global placement. On the placement of this pass the
script then gives 161 groups, 57 of them added for reach, and every cell of this pass's
final database lies within 140.3 um of one. That is more than the plan's "about 120
groups, about 1.5% of the cell area", and it is the price of the reach that the plan also
asks for, since the tree and hold repair put cells into rows that are empty at global
placement. The check's own bounds (at least 100 groups, 1.0 to 2.5% of the cell area)
stay as they were.

Figures of this pass: 129 spare groups (1.76% of the cell area), 15,145 decap cells, all
kept; setup +0.757 ns (slow corner, from the ring port's budget into
``u_regs.frame_count``), hold +0.031 ns (fast corner, ``u_predict.ring[0].pref[0]`` into
``bank[3].coef[401]``, launch 1.364 and capture 1.844 ns); hold buffers 4.90% of the cell
area; scan-data wire 6.85%; workload power 60.38 mW; IR drop at 1.25 times, worst VDD
1.360% (MBIST) and VSS 0.982% (MBIST); drc 3 of 3 and lvs 28 of 28. The extraction loop of
the ECO stage found no partly extracted net in this build.

Decap and DRC before the full run
---------------------------------

Before the first clean pass, the drc group was run alone with its own ``--out`` on a GDS with decap:
the placement of the development build (the same placement scripts) with plain fill
added, streamed and filled by the flow's GDS stage. It passed::

    PASS  drc          3 of 3 items passed, 2181 s

A first attempt on the same placement without plain fill failed NW.b (6,898 markers), at
one-site gaps between ordinary cells that the fill closes; none involved a decap cell.

The kit's LVS deck
------------------

``make kit-lvs`` runs the kit's KLayout LVS deck (``run_lvs.py`` in the kit, never copied)
on ``dst_chip.gds`` against ``dst_chip_lvs.cdl``, with the kit's cell, pad and SRAM
netlists. The deck runs on one thread, has no thread option, and does not end on this
chip in the time given:

* On the release 1.0 views (4 threads pinned, one used): killed at its 3-hour limit at
  03:31, still extracting the layout netlist (last step "RF MOS model mapping" at 01:46),
  at 4.7 GB.
* On the views of the first clean pass: started at 03:16 on one thread. It reached the RF
  MOS model mapping at 04:35, 2.4 GB to 3.9 GB, and was still in that step at 05:41 with
  no result, when the session that ran it ended.
* On the same views again, with the run given four hours at eight threads as asked
  (``timeout 4h scripts/kit_lvs.sh dst_chip.gds dst_chip_lvs.cdl RUN_DIR 8`` with the
  kit's cell, pad and four SRAM netlists, output outside the repository): started at
  06:30, its log reached the RF MOS model mapping at 07:32 (3.7 GB) and "Apply RF MOS
  model mapping" on the layout netlist at 09:50 (5.6 GB), and nothing after that. The
  four-hour limit at 10:30 stopped the runner script but not KLayout under it, which was
  stopped by hand at 12:02, still without a result. It did not run on the views of the
  third pass.

The deck cannot take two parts of the chip as the kit ships them, found by running it on
single kit cells: the pad cells (no ``rppd`` resistor found in ``SecondaryProtection``,
diodes extracted as two devices where the netlist has one with m=2, substrate taps), and
the SRAM macros (the netlists' ``lvsres`` devices come out as metal resistors, partly at
another level of hierarchy, and the GDS uses other cell names). So a run on the whole chip
can at best end FAIL, and KLayout then skips the top-level compare. What stands in:
sign-off's lvs check (28 of 28 pins and ports on the nets the database gives), a
comparison of every SRAM and pad master in the chip GDS with the kit's own GDS (all 18
equal, a one-off script run outside the repository, on the views of the first pass), and
the count of decap cells in the LVS netlist (15,028 in the third pass, 6,666 decap_4 and
8,362 decap_8, equal to the database's).

Not run or not judged
---------------------

* The kit's LVS deck, as above: no result on any build.
* ``make check-cases NUM_CORES=4`` on the build of the third pass passed in 35 minutes,
  beside the release run: every own check failed on each of its bad inputs, the new ones
  of release 1.1 included.
* ``make check-cases`` on the build of the first pass stopped at the spare-cell bad inputs, whose script
  could not edit the dont_touch nets of a real build (fixed in 99e552b). On the build of
  the development rerun, ``make check-cases`` at 99e552b then passed in full in 25
  minutes: every own check failed on each of its bad inputs, the new ones included (a
  moved outline, an untied, a missing and a moved spare group, a real flop in no chain,
  a tie pair moved apart and one reconnected, the decap removed, a GDS without one
  no-fill marker, two swapped supply pads and two swapped signal pads, a SPEF without
  ``*C_UNIT 1 PF``, and a swapped inverter for the kit LVS runner).
* The kit's extra DRC rules (left out over 10,000 cells, as at release 1.0).
