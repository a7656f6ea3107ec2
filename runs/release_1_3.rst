Release 1.3
===========

Release 1.3 is a new base with the function, outline and bond-out of release 1.2, revision
3 in its tie pairs (IDCODE 0x3D570001, ID 0x0D570102), and 271 clock gates, 183 of them new,
built from the plan in runs/power_1_2.rst. Its clock tree is built for power: the kit's
sg13g2_buf_4 at the leaves in clusters of eight within 100 um, sg13g2_buf_16 above
(runs/clock_tree_1_3.rst). The layout is built from the RTL by the full flow with the
kit's Liberty in every stage. It was built twice. The first clean pass (0e63f8a) failed
sign-off's clock check on two items; the sections from Clean pass to Not run give its
figures and keep them as they were. The second clean pass (9e931ea) mends both items in the
clock-tree stage, takes the scan order of runs/scan_order_1_3.rst and is the one signed
off, in section Second pass.

.. image:: release_1_3.png
   :width: 600

The picture is the final database of the first clean pass: macros in green, scan flops in
orange, other cells in black, spare cells in magenta, decap in cyan, the keep-out in red,
plain fill left out.

Gates as built
--------------

The specification's section Clocks lists every gate with its registers, enable, kind and on
fraction. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - gates before
     - gates now
     - flops behind the new gates
     - new idle-hold gates
   * - correlator
     - 0
     - 88
     - 1,615 (80 lag counters of 16, history, reach, ring words, indices, base)
     -
   * - framer
     - 0
     - 10
     - 424
     -
   * - solver
     - 0
     - 13
     - 456
     - 1 (274 flops)
   * - filter
     - 88
     - 107
     - 558
     - 6 (349 flops)
   * - coder
     - 0
     - 42
     - 533
     -
   * - packer
     - 0
     - 5
     - 118
     - 1 (48 flops)
   * - output port
     - 0
     - 5
     - 88
     -
   * - MBIST controller
     - 0
     - 1
     - 10
     -

Every register under a gate of an existing enable is written without an enable of its own
(Yosys finds no $dffe or $adffe cell on a gated clock in any unit). Where a register
selected between a clear, a start or a load, the selection stays and the enable is the OR
of all of them. Two changes go beyond the plan. The solver's datapath gate is also on for
the first four cycles after reset (a three-bit counter, ``settle``), because its operand
and product registers have no reset and the solver's unit testbench read unknown table
words without it (14 failures). The output port's ``out_clk`` divider sits behind a gate of
the same cell, held on, so that the forwarded clock and the byte registers, which are gated
on phase 0, see the same gate delay; that gate serves three flops and saves nothing.

Synthesis of the gated RTL gave 58,133 cells without its 9,658 buffers, 1,234,702 um2,
which fill the fixed core to 53.18% at the floorplan against revision 3's 53.93%. The
enable multiplexers that the gates replace took about 47,600 um2 (3.7% of the cell area).
Nothing was added to hold 54%, and the outline is that of release 1.1.

Each unit's testbench passed on the gated RTL (correlator, coder, filter with its three
cases in 49 minutes, solver at orders 100, 128 and 80, TAP, register block, ring interface
and MBIST), and so did the held chip testbench (11 of 11 runs).

Idle-hold proofs
----------------

The three idle-hold enables are proved on the RTL by SymbiYosys (``make check-idle-hold``,
tests/idle_hold/). Each unit is read with a formal model of the gate (a latch transparent
while ``clk`` is low) and with a copy of each held register that loads in every cycle, as
the ungated RTL did. The properties state that every read of a held register from outside
its group sees the value of that ungated copy::

    idle-hold predict: PASS (k-induction, smtbmc yices, depth 10 steps, 29 s)
    idle-hold levinson: PASS (k-induction, smtbmc yices, depth 20 steps, 25 s)
    idle-hold packer: PASS (k-induction, smtbmc yices, depth 8 steps, 1 s)

The filter's reads are those of ``index4``, ``byte7``, ``e7``, ``count_index``, ``count_e``
and the selection registers, each under its valid or state. The solver's are every cycle for
the tag and kind registers, ``prod_kind != NONE`` for the product, S_ABS for the
accumulator and the table write enable for the write data; the proof also shows that when
``busy`` falls every kind register is NONE and the operand and product registers are 0.
The packer's accumulator equals its ungated copy in every cycle. ``make idle-hold-cases``
weakens each enable by a sed script in tests/cases/ and each proof fails. Two of those
fail by induction alone, without a trace from reset. The proofs assume ``scan_en`` low,
inputs that change on the rising clock and one reset at the start, and the ungated copies
are written by hand from the RTL's expressions, not compared with the ungated RTL itself.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on the gated RTL, before any
layout (``make bench`` on the merged RTL, and again in ``make ci`` at 0e63f8a, with the same
figures)::

    FAIL  mutants      1 of 2 items passed, 1183 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): rtl/dst_clock_gate.v:8: u_core.u_autocorr.lag[0].u_count_gate.clk
              stuck at 1 at pin CLK of u_core.u_autocorr.lag[63].u_count_gate.u_gate
            note: survivor 16 (all): rtl/dst_sp_ram.v:40: u_core.u_acf_ram.blocked stuck at 0
            note: survivor 20 (all): rtl/dst_coder.v:291: u_core.u_coder.bits[19] stuck at 0
            note: survivor 25 (all): rtl/dst_predict.v:792: 'state == FLUSH2' stuck at 1
            note: survivor 29 (all): rtl/dst_coder.v:311: u_core.u_coder.bits_final stuck at 1
            note: control: 85.0% by the design's own bench alone
            note: survivor 91 (control): rtl/dst_coder.v:477: u_core.u_coder.ob_last1 is never reset
            note: survivor 110 (control): rtl/dst_predict.v:879: u_core.u_predict.tab_req is never reset

The gated RTL moved the draw, which now takes a gate's clock pin, and survivors 16, 20 and
25 are the old 15, 22 and 27 at their new places. The chip testbench is held, so a second
chip-level testbench, tests/bench/dst_chip_extra_tb.sv, was written from the specification
and added as an extra bench. It plays the mixed case at the shortest bit period, whose
channel 5 takes order 80, and compares every port byte and ORDER0 to ORDER5 with the
model, so that lags 64 and up reach the outputs. It catches mutant 9 (ORDER5 reads order 64
and the frame differs from byte 3 on)::

    PASS  mutants      2 of 2 items passed, 1381 s
          all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

An extra bench counts neither at a release nor in gatesim, so by the chip testbench alone
the draw over all modules stays at 80%, under the bar of 85%, and release 1.3 cannot pass
``signoff run --release``. The other survivors were probed in a scratch copy of the RTL on
the workload, MBIST and reset runs and the mixed run:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - 16
     - nothing requests the acf RAM while MBIST blocks it (0 requests in 46,970 blocked cycles)
   * - 20
     - the coder's bit count stays under 2^19: at most 1.498 bits a symbol for 225,793
       symbols, and the incompressible noise case takes 225,663 bits
   * - 25
     - the pass-1 symbols then reach a coder that is idle, whose state the pass-2 start clears
   * - 29
     - no early push meets the last index (18,654 in the workload, 3 bytes apart at least)
   * - 91
     - ``ob_last1`` is written before the output count can reach it, and a stale value only
       lands with ``out_valid`` low
   * - 110
     - holds one table read request from reset to the next edge, with the core in reset
       (from the RTL only, not probed)

Clock tree
----------

runs/clock_tree_1_3.rst gives the tree before and after in full. The clock tree stage of
the release build, on the gated RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - revision 3 (60bbf87), old settings
     - release 1.3
   * - gates on ``clk``
     - 88
     - 271
   * - ``clk`` buffers and inverters
     - 6,601
     - 5,015 (1,193 leaf sg13g2_buf_4, 2,329 upper-level and 273 root sg13g2_buf_16, 842
       dummy loads, 326 far-leaf buffers, 50 SRAM clock delay cells, 2 repair)
   * - insertion delay, slow, at global route (ns)
     - 2.74 to 4.94
     - 3.09 to 5.87
   * - insertion delay, fast, at global route (ns)
     - 1.42 to 2.42
     - 1.60 to 2.85
   * - worst launch-to-capture skew, slow and fast, at global route (ns)
     - 2.18 and 1.19
     - 2.51 and 1.29
   * - clock power, typical, default activity, at global route (mW)
     - 48.6
     - 32.1

The worst pairs start at the filter's bank gates, whose 736 registers each sit eleven
levels below a gate on the macro tree, and end at ungated registers beside them. The tree
builder builds each gated branch on its own and offers no way to put the gates among the
register tree's sinks; the hooks tried to balance the branches after the tree (late gates
moved up, early gates delayed) did not lower the skew or the hold count, so the skew is
not fixed at its cause. Timing met in every mode at the clock tree and global route, and
the enables of the gates kept at least 2.175 ns of setup and 0.205 ns of hold in every
mode at global route (``make gate-timing``).

Hold buffers
------------

The rise of hold repair since release 1.1 was traced at its endpoints (runs/clock_tree_1_3.rst,
section Hold repair). Most endpoints are scan-chain hops, from a flop's output straight
into the next flop's scan input, between registers whose clock paths part high in the
tree: at two gates, or at a gate and the register tree. Every one of the 6,290 endpoints
below the flow's margin on revision 3 is timed by some sign-off mode, so the flow SDC
adds no repair of its own, and it is unchanged. Only the eight chain inputs lie near -3.5
ns. With 11,500 of the 13,100 flops behind a gate, the share reached:

.. list-table::
   :header-rows: 1

   * - stage
     - hold endpoints
     - hold buffers
     - share of cell area
   * - clock tree
     - 6,627
     - 7,571
     - 7.66%
   * - global route
     - 255
     - 7,827
     - 7.89%
   * - ECO stage, extracted
     - 23
     - 7,850
     - 7.91% (check-routed)

The share stays under the 8% limit by 0.09 points. On revision 3 the smaller clock
buffers took about 122,000 um2 out of the cell area (runs/clock_tree_1_3.rst), which raises
the share although the hold buffers keep their area. A scan order that keeps consecutive
flops on one clock net where that costs under 30 um of wire (runs/scan_order_1_3.rst)
lowered the share to 5.40% after the tree and 5.62% after the ECO stage on the same RTL,
after this build was made; it is not in release 1.3.

Clean pass (first pass)
-----------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on a clean checkout of 0e63f8a with
an empty build folder. It reached the metal fill of the GDS stage in 85 minutes and stopped
there::

    seal_fill: missing -rd base=...
    make: *** [flow/backend.mk:171: /work/c18/build/dst_chip/final.gds] Error 1

The fill script's argument helper stops on an empty value, so the base GDS that only a
metal-only revision passes had become compulsory; no full build had reached the GDS stage
since release 1.1. 64d2b23 reads the base as optional. The checkout was moved to 64d2b23,
and ``make signoff`` was started again on the same build folder. Only the GDS stage and the
steps after it ran again (``gds inputs changed``), since between the two commits no other
input of a flow stage changed. ``git diff --stat 0e63f8a 64d2b23`` lists the Makefile's
new report targets, the clock tree record, the gate savings script and its expected table,
the extra chip bench and its entry in signoff/dst_chip.toml, signoff/pending (emptied) and
scripts/seal_fill.py. Sign-off therefore judged the build of 0e63f8a with 64d2b23's
configuration, which holds the extra bench.

Flow figures, slow corner setup and fast corner hold from the flow's own timing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - hold buffers
   * - clock tree
     - -0.129
     - +0.053
     - 7,571 (7.66%)
   * - global route, no overflow, 5,884,689 um
     - +0.096
     - +0.100
     - 7,827 (7.89%)
   * - detailed route, extracted, before the ECO stage
     - +0.582
     - -0.036
     - 7,827 (7.89%)
   * - after the ECO stage (23 hold buffers, 93 nets routed again)
     - +0.583
     - +0.011
     - 7,850 (7.91%)

Sign-off::

    PASS  lock, design, size, structure, placement, equiv, crossings, antenna, bench, coverage,
          parasitics, electrical (37 of 37), slack (72 of 72), corners, grid, constrained
    FAIL  clocks       31 of 38 items passed, 1086 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.59424 ns (at most 0.5),
              u_core.u_out_port.out_data[2]$_DFF_PN0_/CLK at 2.972, mean 3.567; 10 of 10 port registers over
            fail slew/func/typ_1p20V_25C: 171.83 ps (at most 150), u_core.u_levinson.tab_wdata[16]$_DFF_P_/CLK;
              1 of 13252 pins over
            (the same two in capture and mbist, and the slew in shift)
    PASS  exceptions, sdc, routing, gatesim (12 of 12), macros, lvs (28 of 28), rtl, mutants,
          drc (0 markers), power, ir, goals
    SIGNOFF FAIL dst_chip (not signed off): 28 passed; failed: clocks; not applicable: frozen,
          rebuilt, levels, faults, record

The worst setup slack is +0.583 ns at the slow corner and the worst hold slack +0.011 ns at
the fast corner, in every mode. ``equiv`` and ``rtl`` found the final netlist equal to the
gated RTL and to its synthesis, and ``gatesim`` passed the chip bench on both netlists from
random and all-ones starts, March C- on all ten macros included (20,521 cycles).

Both clock items come from the gates. The output port's ten byte registers are the port
registers of ``clk``, and their gate's branch is short, so they are clocked 0.594 ns before
the mean arrival of ``clk`` at the slow corner, against 0.5 ns allowed; at the typical and
fast corners they are within it (0.374 and 0.256 ns). The flow's clock-tree stage reports
the port registers' arrivals (``FLW-0854``, 3.675 ns against a mean of 4.208 ns) but, unlike
the SRAM clock pins, does not move them. One clock pin under the solver's datapath gate has
171.83 ps of slew at the typical corner. Neither was fixed in this pass; both stand in
signoff/pending with the fix planned.

Own checks, every one passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-final
     - utilization at the floorplan 53.33%, the fixed outline, keep-out clear, pad sides,
       macros in R0 and MX, signal layers Metal1 to Metal5, chains of 1,652 and 1,653 flops
   * - check-routed
     - hold buffers 7.91% (7,850 cells, 128,171 of 1,621,263 um2), scan-data wire 7.16%
       (313,389 of 4,379,845 um), every scan flop reached from its scan_in pad
   * - check-spares
     - 158 groups, 2.26% of the cell area, farthest cell 142.3 um, all tied and open
   * - check-decap
     - 15,527 cells kept, 159,576 um2, 0.579 nF
   * - check-revision
     - twelve tie pairs, IDCODE 0x3D570001 and ID 0x0D570102
   * - check-keepout-gds
     - nothing below TopMetal1 in the keep-out, seven no-fill markers
   * - check-ir
     - VDD 0.845% (functional peak, 1.25 x 47.20 mW), 0.766% (shift, 1.25 x 61.18 mW),
       0.740% (MBIST, 1.25 x 84.33 mW); VSS 0.830%, 0.630%, 0.930%
   * - check-scan
     - 8 chains shifted on the final netlist, 13,222 flops checked
   * - check-reset
     - 7 outputs known after reset on the RTL and the netlist
   * - check-mbist-faults
     - a planted fault found and its macro named, on the final netlist
   * - check-bondout
     - 72 pads with the bond-out of release 1.0
   * - check-unit
     - TAP, register block (saturation), ring interface and MBIST
   * - check-views
     - the views read back in four modes at three corners: setup +0.583 ns (slow), hold
       +0.011 ns (fast), the same as sign-off
   * - check-gate-timing
     - 270 enables timed (the divider's gate is tied on), setup at least 2.903 ns (slow)
       and hold at least 0.178 ns (fast) in every mode, on the extracted views
   * - check-idle-hold
     - the three proofs pass (k-induction)
   * - continuous power
     - 31.04 mW in continuous operation (limit 50.85), 39.15 mW in processing (limit
       69.02)

Power (first pass)
------------------

Sign-off's power check, the kit's Liberty at the typical corner, on the same workload as
release 1.2 (the held chip testbench, test=workload), with the extracted layout. The
processing window is sign-off's own run; the input window is ``make check-power-input``
in build/signoff/power_input; ``scripts/continuous_power.py`` weighs them::

    processing 39.15 mW (13347000 to 20816100 ns)
    input 20.72 mW (20000 to 13347000 ns)
    continuous 31.04 mW, at most 50.85
    PASS continuous power

.. list-table::
   :header-rows: 1

   * - window
     - release 1.2 (mW)
     - release 1.3 (mW)
     - change
   * - processing
     - 69.02
     - 39.15
     - -43.3%
   * - input
     - 56.60
     - 20.72
     - -63.4%
   * - continuous operation (0.56 and 0.44)
     - 63.56
     - 31.04
     - -51.2%
   * - whole run
     - 60.88
     - not measured
     -

By class (``make power-release``, scripts/power_breakdown.py, whose sums match
report.json's classes):

.. list-table::
   :header-rows: 1

   * - class
     - processing, 1.2
     - processing, 1.3
     - input, 1.2
     - input, 1.3
   * - clock network
     - 31.08
     - 14.91
     - 29.72
     - 10.08
   * - sequential
     - 25.91
     - 12.72
     - 23.22
     - 7.05
   * - combinational
     - 5.71
     - 5.20
     - 0.11
     - 0.04
   * - macro
     - 2.67
     - 2.68
     - 0.34
     - 0.34
   * - pad
     - 3.60
     - 3.60
     - 3.16
     - 3.17

By unit, each unit's own cells and its share of the clock tree (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - processing, 1.2
     - processing, 1.3
     - input, 1.2
     - input, 1.3
   * - filter
     - 11.74 + 6.38
     - 9.31 + 4.16
     - 3.25 + 5.04
     - 0.86 + 1.61
   * - correlator
     - 7.14 + 8.04
     - 1.88 + 2.44
     - 7.17 + 8.04
     - 0.21 + 0.82
   * - RAM wrappers (ten)
     - 2.61 + 4.08
     - 2.56 + 3.52
     - 2.91 + 4.08
     - 2.85 + 3.52
   * - coder
     - 2.97 + 2.97
     - 1.48 + 1.03
     - 2.63 + 2.97
     - 0.42 + 0.65
   * - solver
     - 2.41 + 3.11
     - 0.63 + 0.75
     - 2.52 + 3.11
     - 0.55 + 0.71
   * - framer
     - 1.55 + 2.35
     - 0.16 + 0.24
     - 1.54 + 2.35
     - 0.15 + 0.24
   * - sequencer
     - 1.17 + 1.35
     - 1.16 + 0.93
     - 1.23 + 1.35
     - 1.22 + 0.93
   * - packer
     - 0.72 + 0.88
     - 0.26 + 0.25
     - 0.73 + 0.88
     - 0.16 + 0.19
   * - register file, ring interface, TAP
     - 0.73 + 0.87
     - 0.73 + 0.52
     - 0.74 + 0.87
     - 0.73 + 0.52
   * - output port
     - 0.43 + 0.53
     - 0.09 + 0.17
     - 0.44 + 0.53
     - 0.09 + 0.16
   * - MBIST controller
     - 0.20 + 0.21
     - 0.15 + 0.13
     - 0.20 + 0.21
     - 0.15 + 0.13

The register groups under the planned gates saved 22.42 mW in processing and 29.07 mW in
input, against 19.83 and 28.86 mW planned; runs/release_1_3_gate_savings.rst gives every
row of the plan. The gates' own power is not in these sums. Where the saving differs:

- The plan took each idle-hold group as loading in every processing cycle, because it did
  in release 1.2, and so expected nothing from it in processing. Measured on the RTL, the
  filter's adder tree is on in 0.893 of the processing cycles, the selection registers in
  0.303, the solver's datapath in 0.039 and the packer's accumulator in 0.299, and their
  groups saved 0.74, 0.26, 2.07 and 0.24 mW there.
- The correlator's lag counters saved 7.50 mW in processing against 7.77 mW planned, and
  the coder's FIFO entries 1.96 mW against 2.14 mW; these differences were not traced.

The rest of the fall, about 7.4 mW in processing, lies outside the planned groups; it was
not split further. The clock tree's cells draw 14.33 mW against 30.94 mW, with
sg13g2_buf_4 at the leaves and 1,586 fewer clock cells. Each gate's on fraction in both
windows, measured on the RTL by ``scripts/gate_activity.py``, is in the specification's
table of clock gates.

Sign-off's IR check in the processing window: VDD 0.345%, VSS 0.276% (bar 1.6%).
In the input window (``-D power_window=input --only power,ir``, its own ``--out``): VDD
0.187%, VSS 0.164%. The project's check at 1.25 times each mode's power, the binding 2% check: VDD
0.845% (functional peak), 0.766% (shift), 0.740% (MBIST); VSS 0.830%, 0.630%, 0.930%.

Targets (first pass)
--------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
   * - continuous-operation power
     - at most 50.85 mW
     - 31.04 mW
   * - processing-window power
     - at most 69.02 mW
     - 39.15 mW
   * - setup and hold, four modes, slow, typical and fast, extracted
     - 0 ns
     - setup +0.583 ns (slow), hold +0.011 ns (fast)
   * - clock pins and port registers (sign-off clocks)
     - 150 ps; 0.5 ns of the mean
     - FAIL: 171.83 ps at one pin; the byte registers 0.594 ns early at the slow corner
   * - static IR at 1.25 times functional peak, shift and MBIST
     - 2% per rail
     - 0.930% at most (VSS, MBIST)
   * - hold buffers after the ECO stage, the gates' repair included
     - under 8%
     - 7.91%
   * - eight chains, by placement, lockup latches, scan-data wire
     - one flop; under 8%
     - 1,652 and 1,653 flops, 3 lockup latches, 7.16%
   * - die, outline, bond-out, keep-out and no-fill markers of release 1.1
     - unchanged
     - unchanged, check-final, check-bondout, check-keepout-gds
   * - signals on Metal1 to Metal5
     - only
     - 0 um on TopMetal1 and TopMetal2
   * - DRC with density, LVS, antenna, electrical
     - clean
     - 0 markers, 28 of 28, clean, 37 of 37
   * - March C- on ten macros and scan shift, final netlist
     - under 50,000 cycles; every chain
     - 20,521 cycles; 8 chains
   * - frame deadline
     - under 1,000,000 cycles
     - 758,881
   * - core utilization at the floorplan
     - 54%, outline fixed, nothing added
     - 53.33% (check-final), the enable multiplexers gone
   * - mutants at a release, chip testbench alone
     - 26 of 30
     - 24 of 30 (80%)

Release run and hand-off (first pass)
-------------------------------------

On the clean pass's build, at 64d2b23:

- ``make check-cases``: every own check failed on its bad input, the new ones included
  (weakened idle-hold enables, the power script's bad reports, a clock-gate enable made
  late by a tripled derate).
- ``make fingerprint`` wrote the fingerprint of the final database and GDS, 303,721
  instances and 64 layers, committed as flow/fingerprint_1_3.txt; it is taken, not
  compared.
- ``make kit-lvs-blackbox``, the kit's LVS deck with the SRAMs and pads as black boxes, on
  the GDS and SPICE netlist views: ``PASS LVS, netlists match`` (48 minutes, one thread).
- ``make views`` built the views inside ``make signoff``, and their SRAM and pad masters
  equal the kit's (``check_kit_masters: ok 18 masters``).
- ``signoff run --release -j 6`` with its own ``--out``: every check passed but two::

    FAIL  mutants      1 of 2 items passed, 3993 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  clocks       31 of 38 items passed, 3262 s
    SIGNOFF FAIL dst_chip (not signed off): 28 passed; failed: mutants, clocks; not applicable:
          frozen, rebuilt, levels, faults

  At a release the extra benches do not count, so mutant 9 and mutant 14 (the ring RAM
  wrapper's BIST port select, which only the MBIST fault bench catches, as the older 13
  and 90 were) survive beside the five that no port shows.

Not run, and weaknesses (first pass)
------------------------------------

- Release 1.3 is not signed off. The two clock items were not mended in this pass, and
  the mutant bar at a release cannot be met with the held chip testbench.
- The clock skew between the filter's bank gates and the ungated registers (2.51 ns at
  the slow corner) is not fixed at its cause.
- The kit's extra DRC rules were not run, as at earlier releases. The whole-run power of
  release 1.3 was not measured: its run was stopped to free the machine for the release
  run and the bad inputs.
- The gates' own power is left out of the per-gate savings, and the 7.4 mW that falls
  outside the planned groups was not split by cause.
- The idle-hold proofs compare with hand-written ungated copies of the held registers,
  not with the ungated RTL itself, and two of the five weakened enables fail them by
  induction only, without a trace from reset.
- The scan order of runs/scan_order_1_3.rst is in the current flow but not in this build,
  and has not been through sign-off.
- The extra chip bench repeats the chip testbench's pad, reset and register-ring tasks
  (``duplicates --change`` lists thirteen runs of shared lines), because the held
  testbench cannot be split into a shared file during this release.

Second pass
-----------

The first pass above failed sign-off on two clock items, and at a release its chip
testbench caught 24 of 30 mutants. The second pass mends both clock items in the clock-tree
stage, adds the mixed case to the chip testbench, takes the scan order of
runs/scan_order_1_3.rst, and signs release 1.3 off from a clean checkout. The RTL is the
gated RTL of 0e63f8a, unchanged.

Testbench
~~~~~~~~~

The mixed case (channel 5 at order 80, the shortest DSD bit period, every port byte and
ORDER0 to ORDER5 compared with the model) is the run ``mixed`` of tb/dst_chip_tb.sv, built
from the testbench's own pad, reset, ring and stream tasks, and design.json's bench runs it.
The change is additions only (e083c23)::

    $ git diff --stat f0fc1a4 -- tb/
     tb/dst_chip_tb.sv | 23 +++++++++++++++++++++++
     1 file changed, 23 insertions(+)

The workload, mbist, mbist_faults, resets, ring, deadline and tap runs and their checks
are as at f0fc1a4. The extra chip bench and its ``[[extra_bench]]`` entry are gone, and
with them the repeated tasks. The seven runs take 71 s of simulation (workload 39.4 s,
deadline 14.5 s, mixed 11.5 s, resets 2.7 s, mbist 1.4 s, ring 1.1 s, tap 0.1 s) against
design.json's 40 s, which the six earlier runs already exceeded at 59 s. That bar is not met.

``signoff run --only lock,design,bench,coverage,mutants -j 6`` on c484211, its own
``--out``::

    note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 910 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 16 (all): rtl/dst_sp_ram.v:40: u_core.u_acf_ram.blocked stuck at 0 ...
            note: survivor 20 (all): rtl/dst_coder.v:291: u_core.u_coder.bits[19] stuck at 0 ...
            note: survivor 25 (all): rtl/dst_predict.v:792: 'state == FLUSH2' stuck at 1 ...
            note: survivor 29 (all): rtl/dst_coder.v:311: u_core.u_coder.bits_final stuck at 1
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 91 (control): rtl/dst_coder.v:477: u_core.u_coder.ob_last1 is never reset
            note: survivor 110 (control): rtl/dst_predict.v:879: u_core.u_predict.tab_req is never reset

With the MBIST fault test beside it the draw over all modules is 26 of 30 (86.7%) and
control 18 of 20 (90%). By the chip testbench alone, as a release counts, the draw over all
modules is 25 of 30 (83.3%), under the bar of 85%. The mixed run catches mutant 9. Coverage by the chip
testbench alone is 98.9% of lines and 96.8% of branches.

Survivors
~~~~~~~~~

Each survivor was applied by hand to a scratch copy of the RTL and played against probe
runs written from the specification, each of which passed on the unchanged RTL: random
``out_ready`` stalls from a frame's first byte to its last (two seeds), MBIST starts
refused every 500 to 20,000 cycles through a frame, a frame after a full MBIST run, and
core resets at eight points of the analysis and of pass 2 (one with the receiver stalled)
and one during the input, each followed by the mixed frame compared with the model. In 104
mutant runs none was caught, so no run was added to the chip testbench.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome and reason
   * - 14, ring RAM wrapper's BIST port select
     - caught only by the MBIST fault test. Argument: a fault-free ring RAM passes the
       march whether or not it takes part, and every ring word is written before it is
       read after an enable.
   * - 16, acf RAM blocked during MBIST
     - argument: the block rises only when an MBIST start is allowed, which needs the
       datapath idle and encoding off, so nothing requests the RAM while it is blocked.
   * - 20, coder bit count bit 19
     - argument with the first pass's probe figure: bit 19 needs more than 2.32 coded bits
       a symbol, and at most 1.498 was seen.
   * - 25, filter FLUSH2 in the symbol read
     - argument: pass-1 symbols reach the coder only while it is idle, and the pass-2
       start clears it.
   * - 29, coder ``bits_final``
     - argument: while symbols still arrive, the pushed bytes trail the last index by two
       at least. A proof by induction failed without further helper properties.
   * - 91, ``ob_last1`` without reset (control)
     - proved: a copy of ``ob_last1`` that starts at any value and survives any reset
       agrees with the coder's own whenever ``out_valid`` is high (SymbiYosys, k-induction,
       ``make check-survivors``); a coder copy whose stale ``ob_last1`` reaches
       ``out_last`` fails it at step 20 (``make survivor-cases``). That the packer reads
       the chunk fields only with ``chunk_valid`` rests on reading the RTL.
   * - 110, ``tab_req`` without reset (control)
     - argument: the reset synchronizer gives two clock edges in reset at least, which
       reload ``tab_req``.

The stall probe did not measure whether the coder itself stalled. The control item meets
its bar by the chip testbench alone, so no pending row stands for mutant 91.

Clock items
~~~~~~~~~~~

The clock pin at 171.83 ps in the first pass, ``u_core.u_levinson.tab_wdata[16]``, sits
beside the coefficient table, 529 um from the rest of the solver's datapath registers. The
tree builder hung it, as a cluster of one, directly on an sg13g2_buf_16 of the datapath
gate's H-tree whose other six loads lay within 90 um of the buffer, so 0.215 pF of bare
wire set its slew (49 ps at the buffer, 172 ps at the pin, typical corner, extracted).
The clock-tree stage's step for far sinks skipped a net with a single far sink, and put
every far sink of a net under one buffer at their centroid, however far apart they lay.
Neither the fanout (7) nor the gate cell's drive (the gate drives one sg13g2_buf_16
beside it) was the cause.

flow/cts.tcl now groups the sinks farther than 150 um from their clock buffer, eight at
most within 100 um as the leaf clusters are, and gives each group an sg13g2_buf_4 at its
centre, under every gate and on the ungated tree (142 buffers for 202 sinks). A leaf
buffer or gate whose net still reaches beyond 150 um, to the new buffers among others, is
driven by an sg13g2_buf_16 (36 drivers): with the first step alone an sg13g2_buf_4 on
300 um of wire gave 158 ps at the nearest clock pin of its net.

The output port's byte and divider gates sit on short branches of the tree, so their
registers were clocked before the mean arrival. flow/clock_util.tcl finds the registers on
port paths from the pads, the registers that capture from an input pad and those that
launch into an output pad, and the gate above each. Where a gate's registers are early on
average, delay cells go ahead of the gate's clock pin behind a buffer at the pin, as at the
macros; a register early on its own gets them at its own pin; a late register, such as a
filter-bank register at the end of a scan chain, is fed by a buffer from the lowest level
of its gate's tree that arrives early enough. The stage's log::

    [INFO FLW-0864] u_core.u_predict.bank\[1\].coef\[144\]$_DFF_P_ late by 0.420 ns, now fed from clknet_2_3_0_u_core.u_predict.bank\[1\].bank_clk at -0.077 ns
    [INFO FLW-0864] u_core.u_predict.bank\[3\].coef\[427\]$_DFF_P_ late by 0.465 ns, now fed from clknet_2_0_0_u_core.u_predict.bank\[3\].bank_clk at -0.019 ns
    [INFO FLW-0855] u_core.u_out_port.u_divider_gate.u_gate/CLK    1 port registers -0.402 ns from the mean, now -0.078 ns over sg13g2_buf_4 sg13g2_dlygate4sd1_1
    [INFO FLW-0855] u_core.u_out_port.u_byte_gate.u_gate/CLK      10 port registers -0.388 ns from the mean, now -0.059 ns over sg13g2_buf_4 sg13g2_dlygate4sd1_1
    [INFO FLW-0853] clk      mean arrival  3.689 ns, 19 port registers, farthest u_core.u_out_port.out_clk$_DFF_PN1_ at -0.082 ns
    [INFO FLW-0864] u_core.u_tap.tdo$_DFF_NN0_                    late by 0.625 ns, now fed from core_tck at +0.372 ns
    [INFO FLW-0858] 22 buffers and delay cells ahead of port register branches

Six more scan-port registers got delay cells (the coder's entry 6 gate, the solver's
``m`` gate, the packer's accumulator gate, a filter bin gate and two SRAM read captures).
Two trials on a working build from the placement of the new scan order decided the
steps. With the grouping of far sinks alone, the worst clock pin at global route was a
gate's own clock pin on the ungated tree, 185.1 ps at the typical corner, behind an
sg13g2_buf_4 leaf whose net reached two of the new buffers 326 and 460 um away, and two
filter-bank registers on scan chain ends were 0.398 and 0.442 ns late at the slow corner.
The second trial added the strong drivers and the late-register step and gave the figures
of this pass's clock tree and global route below, except that it left ``tdo`` late; the
step for a falling-edge register with its own inverter came after it.

scripts/stage_timing.tcl now lists the worst clock-pin slew under each kind of gate (a
gate's name without its indices), the offset of each port register from its clock's mean
arrival, and the output port's slack against ``out_clk``. Figures from it, functional
mode, first pass (0e63f8a) against this pass (9e931ea), each on its own scan order:

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, first pass
     - clock tree, this pass
     - global route, first pass
     - global route, this pass
   * - worst clock-pin slew, typical (ps)
     - 293.9 (ungated, a ring RAM read capture)
     - 83.2 (bank gates)
     - 652.8 (the same pin)
     - 90.5 (bank gates)
   * - worst under the solver's datapath gate, typical (ps)
     - 117.7 (``tab_wdata[16]``)
     - 69.0
     - 240.1 (``tab_wdata[16]``)
     - 76.4
   * - output port bytes from the mean, slow, typical, fast (ns)
     - -0.536, -0.351, -0.252
     - -0.059, -0.043, -0.033
     - -0.483, -0.295, -0.196
     - -0.025, -0.006, +0.006
   * - ``out_clk`` register from the mean, slow, typical, fast (ns)
     - -0.790, -0.518, -0.369
     - -0.071, -0.089, -0.092
     - -0.753, -0.465, -0.304
     - +0.011, +0.005, +0.007
   * - every ``clk`` port register from the mean, slow (ns)
     - -0.900 to +0.534
     - -0.082 to +0.064
     - -0.937 to +0.552
     - -0.062 to +0.135
   * - the same, typical and fast (ns)
     - -0.585 to +0.329, -0.399 to +0.218
     - -0.089 to +0.003, -0.092 to -0.008
     - -0.599 to +0.346, -0.396 to +0.234
     - -0.047 to +0.079, -0.040 to +0.046
   * - ``tdo`` register from the mean of ``tck``, slow, typical, fast (ns)
     - +0.698, +0.439, +0.285
     - +0.354, +0.194, +0.097
     - +0.685, +0.424, +0.266
     - +0.327, +0.170, +0.072
   * - output budget against ``out_clk``, slow: setup and hold slack (ns)
     - 9.951 and 7.893
     - 10.171 and 7.615
     - 9.918 and 7.851
     - 10.223 and 7.503
   * - ``clk`` buffers and inverters
     - 5,015
     - 4,878
     - 5,015
     - 4,878
   * - worst launch-to-capture skew, slow and fast (ns)
     - 2.52 and 1.39
     - 1.70 and 1.00
     - 2.51 and 1.29
     - 1.70 and 0.94
   * - hold buffers (share of cell area)
     - 7.66%
     - 4.70%
     - 7.89%
     - 4.92%
   * - flow's setup (slow) and hold (fast) (ns)
     - -0.129 and +0.053
     - +0.219 and +0.115
     - +0.096 and +0.100
     - +0.147 and +0.114

Every one of the 237 kinds of gate stays at or under 90.5 ps at the typical corner at
global route; the output port's gates read 29.5 ps at most. The data and the forwarded
clock moved together, so the output budget's margin is about 10 ns for setup and 7.5 ns
for hold either way. The first pass's port registers differ in part from this pass's
because the scan chains end elsewhere. The lower hold buffer count and skew come from the
scan order and the tree together, and were not split between them. The clock power at
global route with the default activity is 31.80 mW against 32.1 mW.

.. figure:: release_1_3_second.png
   :width: 600

   The final database of the second pass: macros in green, scan flops in orange, other
   cells in black, spare cells in magenta, decap in cyan, the keep-out in red.

Clean pass and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 9e931ea with an empty
build folder, from synthesis to GDS in 1 hour 40 minutes at eight threads (global route
without overflow, detailed route and the ECO stage with 0 violations), then the views with
the kit master comparison (``check_kit_masters: ok 18 masters ... all the same as the
kit's``), sign-off and the own checks. Sign-off passed every check but one::

    FAIL  clocks       38 of 40 items passed, 1320 s
            fail pending/port_skew/*: nothing fails under the pending row dst_chip:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row dst_chip:clocks:slew/*: remove the row
    SIGNOFF FAIL dst_chip (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Both clock items passed, and the two pending rows that listed them failed because nothing
failed under them. The own check ``check-final`` failed too::

    FAIL scan chains: {chain 0: clk to  without a lockup latch at u_core.u_packer.acc\[0\]$_DFF_PN0_} ...

Its chain check finds each flop's clock port with ``dst_clock_root``, which stops at a delay
cell, so every flop behind a gate with new delay cells ahead of it read as an unknown clock
(ten flops). Every other own check passed. Two commits followed, neither of them a flow
input: e58aa70 empties signoff/pending, and 9e18ce5 gives scripts/check_floorplan.tcl a
tracer of its own that passes delay cells (``dst_clock_root`` in flow/scan_util.tcl, an
input of the floorplan, place and views stages, stays as built). On the same build,
``make check-final`` then passed (``ok scan chains: 8 chains of 1653 ... 1652 flops``), and
the sign-off step of ``make signoff`` ran again, the same command with its own ``--out``,
from a clean clone of e58aa70::

    PASS  clocks       38 of 38 items passed, 2743 s
    PASS  mutants      2 of 2 items passed, 3467 s
    PASS  power        5 of 5 items passed, 3904 s
    SIGNOFF PASS dst_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No stage of the flow ran again, since no input of any stage changed. Its figures equal
those of the first sign-off step to the last digit (setup +0.656 ns, hold +0.020 ns, 38.901
mW), and its runs/signoff.csv is committed at 577d744, which is the release commit:
``git checkout 577d744`` and ``make signoff`` rebuild release 1.3 from the RTL.

Targets of this pass
~~~~~~~~~~~~~~~~~~~~

Sign-off figures are from its run on this build; power, IR and the chains also from the
own checks in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - second pass
   * - setup and hold, four modes, slow, typical and fast, extracted
     - 0 ns
     - setup +0.656 ns (slow), hold +0.020 ns (fast); every mode the same or better
   * - clock-pin slew, typical (sign-off clocks)
     - 150 ps (135 ps asked of the tree)
     - 85.24 ps at ``u_core.u_predict.bank[4].coef[260]``, 0 of 13,252 pins over
   * - output port registers from the mean of ``clk``, slow, typical, fast
     - 0.5 ns (0.4 ns asked)
     - 0.148, 0.098 and 0.067 ns (first pass 0.594, 0.374, 0.256)
   * - scan port registers in ``shift``, slow, typical, fast
     - 1.2 ns
     - 0.517, 0.331 and 0.227 ns; 0.4 ns not met at the slow corner
   * - ``tck`` port registers, slow, typical, fast
     - 1.5 ns
     - 0.656 (``tdo_en``), 0.411 and 0.267 ns; 0.4 ns not met at slow and typical
   * - output budget against ``out_clk`` (17.7 ns)
     - met
     - sign-off slack passed in every mode; 10.22 ns of setup and 7.50 ns of hold slack
       at global route, slow
   * - continuous-operation power
     - at most 50.85 mW
     - 30.94 mW (``check-continuous-power``)
   * - processing-window power
     - at most 69.02 mW
     - 38.90 mW (sign-off power and goals)
   * - input-window power
     - none
     - 20.80 mW
   * - whole-run power
     - none
     - 28.09 mW over the 35.3 ms run (release 1.2: 60.88 mW)
   * - static IR at 1.25 times functional peak, shift and MBIST (``check-ir``)
     - 2% per rail
     - VDD 1.373%, 0.860% and 1.353%; VSS 0.753% at most. Sign-off's own, processing
       window: VDD 0.396%, VSS 0.281%
   * - hold buffers after the ECO stage
     - under 8%
     - 4.92% (4,718 cells)
   * - eight chains, lockup latches, scan-data wire
     - within one flop; under 8%
     - 1,652 to 1,653 flops, 3 lockup latches, 6.17%; shift through every chain on the
       final netlist (3,322 cycles)
   * - die, outline, bond-out, keep-out and no-fill markers
     - those of release 1.1
     - unchanged (check-final, check-bondout, check-keepout-gds)
   * - signals on Metal1 to Metal5
     - only
     - 0 um on TopMetal1 and TopMetal2
   * - DRC with density, LVS, antenna, electrical
     - clean
     - 0 markers of 591 rules, 28 of 28, 0 nets, 37 of 37
   * - March C- on ten macros, final netlist; MBIST fault test
     - under 50,000 cycles
     - 20,521 cycles (gatesim); the fault test passed on the final netlist
   * - frame deadline
     - under 1,000,000 cycles
     - 758,881
   * - core utilization at the floorplan
     - 54%, outline fixed
     - 53.33%
   * - spares, decap, revision
     - as release 1.1, revision 3
     - 158 groups, 2.34%, farthest cell 141.3 um; 15,680 decap cells all kept; IDCODE
       0x3D570001
   * - mutants at a release, chip testbench alone
     - 85%
     - 25 of 30 (83.3%), not met

The offsets of the scan and ``tck`` port registers stay within sign-off's limits but not
within the 0.4 ns asked. The clock-tree stage's query of port registers follows an output
pad back through buffers and inverters only, and each scan output leaves through an AND
gate (``scan_out_gate``) that holds it low outside test, and ``tdo_en`` reaches the
``tdo`` pad's enable pin, which the query does not read. So those registers were neither
measured nor moved in the stage. The fix is to follow the AND gate's data input and the
pad's enable pin; it was found after the pass and is not built.

Release run and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

On the same build, each with its own ``--out`` or build folder:

- ``signoff run --release -j 6`` from the clean clone of e58aa70::

      FAIL  mutants      1 of 2 items passed, 4344 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF FAIL dst_chip (not signed off): 29 passed; failed: mutants; not applicable:
            frozen, rebuilt, levels, faults

  At a release only the chip testbench counts. Its 25 of 30 (83.3%) is under the bar of
  85%, so release 1.3 is signed off by the sign-off run above and ``signoff run
  --release`` fails its mutant bar. Each survivor's reason is in the table of section
  Survivors; none of them stands in signoff/pending, since the project's proof covers
  mutant 91 only, which is in the control draw and passes there.
- ``make views`` ran inside ``make signoff``, with the SRAM and pad masters of the views
  equal to the kit's (``check_kit_masters: ok 18 masters``).
- ``make check-cases`` saw every own check fail on its bad input, the floorplan check with
  its new tracer on its two bad databases (a rotated macro, a moved outline) and the
  survivor proof on its bad coder copy among them (40 minutes, exit 0). No bad input
  exercises the chain check's lockup rule with the new tracer.
- ``make kit-lvs-blackbox``, the kit's LVS deck with the SRAMs and pads as black boxes on
  the GDS and SPICE netlist views: ``PASS LVS, netlists match`` (55 minutes at four
  threads, started on the views while the first sign-off step ran).
- ``make fingerprint`` (inside ``make check-cases``) took the fingerprint of the final
  database and GDS, committed as flow/fingerprint_1_3.txt in place of the first pass's; it
  is taken, not compared.
- The whole-run power, ``signoff run -D power_window=whole --only power,ir -j 2``::

      PASS  power        5 of 5 items passed, 1627 s
      PASS  ir           2 of 2 items passed, 1887 s
      figures: power_mw=28.086

  28.09 mW over the whole workload run against release 1.2's 60.88 mW (54% less): clock
  12.12 mW, sequential 9.09, combinational 2.17, macros 1.31, pads 3.40; sign-off's IR on
  it VDD 0.294% and VSS 0.201%.

Releases 1.0, 1.1 and 1.2 keep their commits and rebuild commands; this pass changed no file
that their commits hold.

Not run, and weaknesses of this pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` fails its mutant bar, as above.
- The port-register query misses the scan outputs behind their AND gate and the TAP's
  ``tdo_en``, so those registers stay up to 0.517 ns and 0.656 ns from the mean at the slow
  corner, within sign-off's limits but over the 0.4 ns asked.
- check_floorplan.tcl carried a copy of the flow's clock-root tracer that also passes delay
  cells, since the flow's own tracer is an input of the floorplan, place and views stages.
  After the release commit the flow's tracer passes delay cells and the copy is gone; the
  build's floorplan and placement hold no delay cell, so those stages cannot differ, and
  the floorplan check on this build's placement and final database passed with it, but
  the release was not rebuilt with it.
- The seven chip testbench runs take 71 s against the 40 s of design.json.
- The bank gates' skew is lower (1.70 ns at the slow corner at global route, against 2.51
  ns) but not fixed at its cause, and the share of the scan order and of the tree in the
  lower skew and hold buffer count was not measured apart.
- flow/scan_stitch.tcl keeps its four parallel lists: no simpler version was written, so
  no chain order was compared.
- Sign-off ran twice on this build, and the kit LVS deck, the bad inputs, the release run
  and the whole-run power ran beside each other, with more threads in all than the machine
  has cores; their figures do not depend on it.
- The kit's extra DRC rules were not run, as at earlier releases. The per-gate power
  breakdown (``make power-release``) was not run on this pass.
