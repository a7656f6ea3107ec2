Release 1.4
===========

Release 1.4 is a new base with three RTL mends and revision 4 in its tie pairs (IDCODE
0x4D570001, ID 0x0D570103), with the function, outline, bond-out, clock gates and flow of
release 1.3 otherwise. The mends are the filter's bank load at ``MAX_ORDER`` 127 and 128,
the MBIST start at the falling edge of ``tck`` in Update-DR, and MBIST done one ``clk``
cycle after the last update of fail and the fail map. The layout is built from the RTL by
the full flow. The chip itself is built at ``MAX_ORDER`` 80, where the first mend changes
no logic.

Faults and mends
----------------

Bank load at ``MAX_ORDER`` 127 and 128
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification makes ``MAX_ORDER`` a parameter from 80 to 128. In ``dst_predict`` the
bank-load counter ``load_issue`` and the word count ``words_used`` were 6 bits wide, and
the load runs while ``load_issue != WORDS``, where ``WORDS = (MAX_ORDER + 1) / 2`` is 64 at
127 and 128. The counter never reached 64, so the first bank load of a frame never ended,
and an order of 127 or 128 would have wrapped ``words_used`` to 0. Both are now sized by
``$clog2(WORDS + 1)``, 6 bits at 80 and 100 and 7 bits at 127 and 128, and the table
address takes the counter zero-extended. The other widths that scale with ``MAX_ORDER``
(the tap and history vectors, the adder tree, the Levinson-Durbin solver's 7-bit lag and
coefficient indices and 8-bit order, and the correlator's lag counters) hold 128 already.

The filter's unit bench had no cycle limit, so a hang never ended. It now bounds each bank
load, pass 1 and pass 2 and fails with the step that did not finish, and runs at
``MAX_ORDER`` 128 on frame 0 of the noise case and at 127 on frame 0 of the mixed case,
each with a channel whose order is the maximum, through the six bank loads, pass 1 and the
tables, against the reference model at that order. On the RTL before the mend::

    FAIL noise_128: load of channel 0 did not finish within 1000 cycles
    FAIL mixed_127: load of channel 0 did not finish within 1000 cycles

After it::

    ok   noise_128: orders [128, 128, 128, 128, 128, 128], table lengths [5, 4, 5, 5, 4, 5]
    ok   mixed_127: orders [62, 26, 5, 5, 16, 127], table lengths [64, 64, 35, 35, 33, 5]

``make unit`` and ``make check-unit`` run both, in 850 s and 521 s. A whole frame with both
pass 2 runs took 2,793 s at 128 and 1,768 s at 127 in Icarus, so the unit script stops
after the tables. Those whole frames were run once by hand on the mended RTL, and both
passed, both pass 2 symbol streams equal to the model's. The solver's unit bench
(``levinson_check.py --max-order 127 128``) passed every case at both orders, its noise
and random cases reaching order 127 and 128, and the correlator's bench, run from a short
script that sets its lag count to 127 and 128, passed too. Neither of those is in a make
target.

MBIST start in Update-DR
~~~~~~~~~~~~~~~~~~~~~~~~

IEEE 1149.1 updates a data register on the falling edge of TCK in Update-DR, and TCK may
stop low in any state. ``dst_tap`` flipped ``mbist_start_toggle`` on the rising edge while
the state was Update-DR, which is the edge that leaves it, so with ``tck`` stopped low in
Update-DR no MBIST start came. The toggle is now a falling-edge register, reset with the
core as before. As a falling-edge flop it stays out of the scan chains, like ``tdo`` and
``tdo_en``, and the 5 ns bound from ``tck`` to ``clk`` covers it.

The TAP unit bench holds ``tck`` low for 500 ns in Update-DR after shifting 1 into
MBIST_CTRL and expects the toggle changed, and no second change when ``tck`` resumes. The
MBIST unit bench does the same with the controller and the macros and expects the run to
start within 1,000 ``clk`` cycles with ``tck`` stopped. On the RTL before the mend::

    ERROR start toggle with tck stopped in update-dr: got 00000000, expected 00000001
    ERROR run started with tck stopped in update-dr: got 00000000, expected 00000001

Both pass after it.

MBIST done after the last fail update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last read of a run is issued in the last MARCH cycle *c*, and its mismatch is
registered for *c* + 3 (DRAIN). ``dst_mbist`` ORed it into fail and the fail map and set
done on the same ``clk`` edge. The fourteen status bits reach ``tck`` through independent
two-flop synchronizers, so a Capture-DR could read done with fail clear for a fault that
only the last read shows. A settle state after DRAIN now sets done and clears active, one
``clk`` cycle after the last update of fail and the fail map, and a run takes one cycle
more (20,487 ``clk`` cycles from start to done in the unit bench).

The MBIST unit bench keeps each cycle's fail and fail map and fails a run whose status in
the cycle before done differs from its status at done. The run with a mismatch forced at
the last read of the FIFO's port B (word 1023, final ascending r0 element) must show fail
and fail-map bit 9 (0x600) in the cycle before done. On the RTL before the mend::

    ERROR fail status moved as done rose: 000 then 600
    ERROR last read fail status before done: got 00000000, expected 00000600

Both pass after it.

Revision 4
~~~~~~~~~~

With the start toggle out of the chains, the eight chains are stitched again in another
order, so under design review finding DR31 the new base reads revision 4: IDCODE bit 30
and ID bit 0 move to their ``u_tiehi``, IDCODE bits 28 and 29 to their ``u_tielo``. The
chip testbench and the TAP and register unit benches expect it.

First flow attempt
------------------

The first attempt, on the mended RTL at revision 3, stopped in the clock-tree stage::

    Error: cts.tcl, 90 invalid command name "NULL"

The stage was run again on a copy of the build with the hook inside a ``catch`` that
prints ``errorInfo``::

    invalid command name "NULL"
        while executing "$net getITerms"
        (procedure "dst_loading_registers" line 6)
        invoked from within "dst_loading_registers [list [[$gate findITerm GCLK] getNet]]"

``dst_loading_registers`` follows every buffer and delay cell of a clock net to its output
net. The tree builder leaves dummy loads (``clkload*``, buffers whose output drives no
net), and with the toggle out of the chains the chains end on other flops, one of them
under a gate whose branch holds such a load. A buffer without an output net is now skipped.
The attempt was then stopped for revision 4, and the pass below started from synthesis.

Chip testbench
--------------

``signoff run --only lock,design,bench`` on the mended RTL failed the mbist run::

    fail run/test=mbist: BENCH FAIL mbist at 851170.6 ns (core cycle 86483): MBIST start
    refused 6.0 ns before the last accepted offset

The run bisects the offset at which a start still wins over an enable written on the ring,
then expects the start accepted 3, 6 and 9 ns earlier. A trace of the trials in a copy of
the testbench showed every trial following the interface's rule for a start and an enable
in one cycle (the enable is accepted). The enable reached the register file 34 ns after
the toggle at 24.8 ns and 28 ns after it at 21.8 ns, one core period off the 3 ns step:
both requests pass synchronizers onto ``clk`` edges, and each trial starts at another
``clk`` phase, so the last accepted offset moves by up to one core period from trial to
trial. The check now expects the start accepted one core period plus 3, 6 and 9 ns before
the threshold, and the bench passes (12 of 12 items).

With the mends, ``make bench`` (coverage and mutants beside the bench) passed: lines
98.9%, branches 96.8%; mutants 86.7% of the draw over all modules and 90% in control with
the fault test, 83.3% and 85.0% by the chip testbench alone, as in release 1.3. The
survivors with the fault test are those of release 1.3: 16, 20, 25 and 29 over all modules
and 91 and 110 in control.

Build
-----

``make signoff`` ran in a clean clone holding the RTL, constraints and flow files of
441c529 (the mended RTL at revision 4, with the clock-tree fix), and built every stage
from synthesis. The flow
to the views took 2 hours 38 minutes at eight threads, beside the unit and chip benches
of the mends: synthesis, floorplan and placement 15 minutes, clock tree 17, global route
54 (its timing repair with incremental routing), detailed route 45, ECO 16, then finish,
GDS and views. Global route had no overflow, detailed route and the ECO stage ended at 0
violations, and the kit master comparison passed on the views. The stage figures::

    [INFO FLW-0861] cts slow: setup 0.176 ns, hold -0.803 ns
    [INFO FLW-0861] cts fast: setup 3.174 ns, hold -0.800 ns
    [INFO FLW-0861] grt slow: setup 0.114 ns, hold 0.156 ns
    [INFO FLW-0861] grt fast: setup 3.021 ns, hold -0.061 ns
    [INFO FLW-0861] eco_before slow: setup 0.533 ns, hold -0.086 ns
    [INFO FLW-0861] eco_after slow: setup 0.533 ns, hold 0.146 ns
    [INFO FLW-0861] eco_after fast: setup 3.270 ns, hold 0.036 ns
    [INFO FLW-0862] eco_after: cell area 1574259 um2, 4621 hold buffers of 75459 um2 (4.79%)

The clock tree's hold figure is the path from ``scan_in[7]`` to the head of chain 7
(``u_core.u_autocorr.lag[30].count[5]``), whose hold repair after the tree stopped with
three delay cells (RSZ-0064) while the path needed about 2.2 ns at the fast corner. The
chains are stitched again in this base, so the chain heads differ from release 1.3's. On
a copy of that database a second ``repair_timing -hold`` with the same margins mended the
path in ten iterations, and the repair at global route in the flow did the same.

That make was stopped as its sign-off step began, when every stage had been built, and
``make signoff SIGNOFF_ARGS=--record`` was started in the same clone at 4efeca1, whose
flow inputs are those of 441c529 (the commits in between add the filter's unit test, the
release 1.2 files under eco/ and the chip testbench's enable race). Every stage's hash
matched, so no stage ran again; the kit master comparison, sign-off and every own check
ran.

It took 2 hours 6 minutes, sign-off 84 of them, beside the kit's LVS deck on three threads
and, for half an hour, the continuous integration of 4efeca1 in another clone::

    PASS  slack        72 of 72 items passed, 2371 s
    PASS  clocks       38 of 38 items passed, 2943 s
    PASS  drc          3 of 3 items passed, 3946 s
    PASS  lvs          28 of 28 items passed, 4047 s
    PASS  mutants      2 of 2 items passed, 4240 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS continuous power

Every own check passed: the floorplan, routing, spares (161 groups), decap, revision,
keep-out, IR in three modes, scan shift through every chain, reset, MBIST fault, bond-out,
unit benches (the filter's at 128 and 127 among them), views, input-window power, gate
enable timing, idle-hold and survivor proofs, and continuous power.

Clock items
-----------

At sign-off, functional mode unless named:

.. list-table::
   :header-rows: 1

   * - port registers, farthest from the mean (ns)
     - limit
     - slow
     - typical
     - fast
   * - ``clk`` (10 output-port registers)
     - 0.5
     - 0.039
     - 0.020
     - 0.012
   * - ``clk`` in ``shift`` (16 scan-port registers)
     - 1.2
     - 0.112
     - 0.074
     - 0.054
   * - ``tck`` (22, ``tdo`` farthest)
     - 1.5
     - 0.321
     - 0.199
     - 0.127
   * - ``ring_clk`` (5)
     - 2.4
     - 0.016
     - 0.012
     - 0.009

The worst clock-pin slew at the typical corner is 91.63 ps against 150 ps. The clock-tree
stage moved ``tdo`` and ``tdo_en`` (0.65 and 0.68 ns late) onto ``core_tck``, where they
stand 0.21 ns after the mean, as in release 1.3, and neither warning of the port-register
query appeared.

Targets
-------

Every figure below is from this build, by sign-off or by the own check named.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - check
   * - setup (slow) and hold (fast), four modes, extracted, kit Liberty
     - +0.533 and +0.036 ns; typical +2.256 and +0.092 ns
     - signoff slack, corners
   * - port budgets and port skew
     - every budget met; skew as above
     - signoff constrained, clocks
   * - slew, capacitance, fanout
     - 37 of 37 items
     - signoff electrical
   * - processing-window and continuous power, typical
     - 38.96 mW; 20.65 mW in the input window and 30.90 mW continuous (limit 50.85)
     - signoff power, check-power-input, check-continuous-power
   * - IR in the project's three modes (limit 2%)
     - VDD 1.409%, 0.961%, 0.840% in func, shift and MBIST; VSS at most 0.944%; sign-off's
       VDD 0.393% and VSS 0.279%
     - check-ir, signoff ir
   * - cells, utilization
     - 47,860 logic cells (57,538 synthesized); 53.34% at the floorplan
     - signoff size, check-final
   * - scan chains, scan wire, hold buffers
     - 1,652 to 1,653 flops in eight chains; 6.14%; 4.79%
     - check-scan, check-routed
   * - spares, decap, revision
     - 161 groups, 2.38%, farthest cell 142.2 um; 15,639 decap cells; IDCODE 0x4D570001
       and ID 0x0D570103 in the tie pairs
     - check-spares, check-decap, check-revision
   * - DRC, LVS
     - 0 markers of 591 rules with density; LVS 28 of 28; the kit's LVS deck with
       black-box SRAMs and pads: ``PASS LVS, netlists match`` (65 minutes on three
       threads)
     - signoff drc, lvs; kit_lvs_blackbox by script
   * - coverage, mutants
     - 98.9% of lines, 96.8% of branches; 86.7% and 90% with the fault test
     - signoff coverage, mutants
   * - frame and MBIST cycles
     - 758,881 and 20,521 on the chip testbench
     - signoff bench

.. figure:: release_1_4.png
   :width: 600

   The final database: macros in green, scan flops in orange, other cells in black, spare
   cells in magenta, decap in cyan, the keep-out in red.

Not run, and weaknesses
-----------------------

- ``signoff run --release`` was not run. The mutant check gives 83.3% by the chip
  testbench alone, under the release bar of 85%, as in release 1.3.
- ``make check-cases``, ``make fingerprint``, the whole-run power and the stage timing
  script were not run on this build.
- The flow stages came from a ``make signoff`` at the same flow inputs, stopped as its
  sign-off step began; the recorded run at 4efeca1 rebuilt no stage.
- The filter's unit test in ``make check-unit`` stops after the tables; whole frames at
  127 and 128 were run by hand once.
- The hold repair after the clock tree left a scan-input path at -0.80 ns, which the
  repair at global route mended.
- The chip testbench's enable race now allows one core period of phase before its 3 to 9
  ns steps.
- The seven chip testbench runs took 94 s in this sign-off against the 40 s of
  design.json.
