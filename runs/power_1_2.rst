Power of release 1.2 in two windows
===================================

Release 1.2 was signed off at 60.88 mW, the power of the whole workload run. Release 1.3
is judged on continuous-operation power instead, which weighs the processing phase of a
frame and the input phase before it by their cycles (specification, section Power grid).
This record measures both windows on the release 1.2 build, breaks the power down by unit,
class and register group, gives the fraction of cycles in which each register group loads,
and plans the clock gates of release 1.3 from those tables.

Runs
----

The build is that of the release 1.2 clean pass (5e9a476, judged at 81a9a01), in a
checkout of 81a9a01. Its configuration has no power window, so a copy of it was kept in
the build folder with the window files that signoff/dst_chip.toml now includes
(signoff/power_process.toml and signoff/power_input.toml). Each run had a folder of its
own::

    signoff run signoff/dst_chip.toml --only power,ir -j 4 --out build/power/whole
    signoff run build/power/windows.toml --only power,ir -j 4 --out build/power/process
    signoff run build/power/windows.toml -D power_window=input --only power,ir -j 4 --out build/power/input

The first try of the input window set ``from_ns = "$power_from"`` and passed 20000 with
``-D``. A ``-D`` value is a string, which the tool takes for the name of a FIGURE::

    ERROR power        0 of 1 items passed, 1183 s
            error run: power.from_ns must be a time within the run's 35305197 ns, or the name of a FIGURE that the run prints

The configuration therefore includes one small file per window, chosen by ``-D
power_window=``, so that the input window's start stands as a number. The repository's
``make power-windows`` runs the three on the current build, and ``make power-plan`` the
tables below.

Figures
-------

The input window starts at 20 us, after the bench has released the resets and enabled
the encoder over the register ring (the first bit of frame 0 is played at about 13.6 us),
and ends at ``process_start_ns``. Only the framer works in it. The processing window runs
from ``process_start_ns`` to ``process_end_ns`` of the first frame.

.. list-table::
   :header-rows: 1

   * - window
     - from (ns)
     - to (ns)
     - power (mW)
     - clock
     - sequential
     - combinational
     - macro
     - pad
     - IR VDD
     - IR VSS
   * - whole run
     - 0
     - 35,305,197
     - 60.88
     - 30.31
     - 23.38
     - 2.49
     - 1.30
     - 3.39
     - 0.550%
     - 0.439%
   * - processing
     - 13,346,982
     - 20,816,130
     - 69.02
     - 31.09
     - 25.92
     - 5.73
     - 2.68
     - 3.60
     - 0.609%
     - 0.485%
   * - input
     - 20,000
     - 13,346,982
     - 56.60
     - 29.73
     - 23.23
     - 0.13
     - 0.35
     - 3.16
     - 0.523%
     - 0.417%

Class figures include each class's leakage (0.04 mW in all). IR is sign-off's static drop
against its bar of 1.6%, at the pads. The tool's lines::

    PASS  power  5 of 5 items passed, 1236 s
            note: activity is counted from 1.3347e+07 to 2.08161e+07 ns of the run's 3.53052e+07
    drop/VDD  0.60908 % (at most 1.6), 7.31 mV at clkbuf_leaf_208_core_clk_regs (2040.24, 2324.19)
    drop/VSS  0.48508 % (at most 1.6), 5.82 mV at clkbuf_leaf_182_core_clk_regs (2002.8, 2146.65)

Continuous operation, from the cycles of a frame at the nominal bit rate::

    (758,881 x 69.02 + 595,871 x 56.60) / 1,354,752 = 63.56 mW

Release 1.3 must therefore reach 50.85 mW or less in continuous operation, with the
processing window at 69.02 mW or less. The whole-run figure repeats the release's own
60.88 mW.

By unit
-------

``scripts/power_breakdown.py`` sums sign-off's power/instances.tsv. Cells with a
hierarchical name go to their unit; the anonymous cells of synthesis and the repair
buffers (50,901 of them) go to the unit whose named cells they drive, by majority, and one
zero-power buffer from a pad stays unassigned. The clock tree's cells are shared among the
units by the clock sinks below each of them. Per unit, in mW, its own cells and its share
of the clock tree:

.. list-table::
   :header-rows: 1

   * - unit
     - processing, own
     - processing, clock tree
     - input, own
     - input, clock tree
   * - prediction filter (``u_predict``)
     - 11.74
     - 6.38
     - 3.25
     - 5.04
   * - autocorrelation (``u_autocorr``)
     - 7.14
     - 8.04
     - 7.17
     - 8.04
   * - RAM wrappers (ten)
     - 2.61
     - 4.08
     - 2.91
     - 4.08
   * - coder
     - 2.97
     - 2.97
     - 2.63
     - 2.97
   * - Levinson-Durbin
     - 2.41
     - 3.11
     - 2.52
     - 3.11
   * - framer
     - 1.55
     - 2.35
     - 1.54
     - 2.35
   * - sequencer
     - 1.17
     - 1.35
     - 1.23
     - 1.35
   * - packer
     - 0.72
     - 0.88
     - 0.73
     - 0.88
   * - register file, ring interface, TAP
     - 0.72
     - 0.86
     - 0.73
     - 0.86
   * - output port
     - 0.43
     - 0.53
     - 0.44
     - 0.53
   * - MBIST controller
     - 0.20
     - 0.21
     - 0.20
     - 0.21
   * - synchronizers and core top
     - 0.13
     - 0.18
     - 0.13
     - 0.18
   * - pads
     - 3.60
     -
     - 3.16
     -
   * - macros
     - 2.68
     -
     - 0.35
     -

The rows add up to the window's total within 1e-6, and the class sums equal report.json's.
The clock tree is 31 mW of the 69 mW and changes little between the windows, because only
the filter is gated. The correlator draws 15.2 mW while idle, as much as while it runs:
its 80 lag counters of 16 bits load in every cycle. The same holds for the solver's
multiply-accumulate pipeline and the filter's adder tree.

Register loads
--------------

``scripts/register_loads.py`` takes every register group (one RTL register of one
instance, 655 groups and 13,298 flops; six groups that Yosys removes as unused are
listed by the script) with its clock and load enable from Yosys after ``opt_dff``. It adds
counters to that flattened netlist and runs it in the chip testbench's workload run in
place of the RTL. The run passes and prints the same FIGUREs as the RTL. A group loads in
a cycle of its clock when its enable or its synchronous reset is active; a group without
an enable loads in every cycle. A change is a cycle after which its value differs.
runs/power_1_2_groups.tsv lists every group with its fractions of cycles with a load and
with a change, over the run and in both windows, and its power in both windows.
Bit-weighted, per unit:

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - flops
     - loads, processing
     - loads, input
     - changes, processing
   * - autocorrelation
     - 101
     - 1,640
     - 0.830
     - 0.784
     - 0.146
   * - prediction filter (7,712 flops behind its 88 gates, counted on the core clock)
     - 241
     - 8,424
     - 0.073
     - 0.054
     - 0.058
   * - coder
     - 40
     - 623
     - 0.539
     - 0.090
     - 0.379
   * - Levinson-Durbin
     - 56
     - 566
     - 0.558
     - 0.557
     - 0.011
   * - framer
     - 14
     - 433
     - 0.032
     - 0.032
     - 0.025
   * - RAM wrappers
     - 64
     - 682
     - 1.000
     - 1.000
     - 0.030
   * - sequencer
     - 52
     - 280
     - 0.187
     - 0.186
     - 0.086
   * - packer
     - 12
     - 153
     - 0.467
     - 0.510
     - 0.008
   * - register file
     - 11
     - 165
     - 0.012
     - 0.012
     - 0.000
   * - output port
     - 13
     - 94
     - 0.076
     - 0.069
     - 0.034
   * - MBIST controller
     - 19
     - 41
     - 0.073
     - 0.073
     - 0.000

The ring interface and the TAP run on ``ring_clk`` and ``tck``, which the bench parks in
both windows. The measurement was made on the revision 3 RTL, whose activity equals that
of release 1.2, since only the tie values differ.

Gate plan
---------

The plan is runs/gate_plan_1_3.csv, and ``scripts/gate_plan.py`` works out each gate's
saving from the tables above:

* A gate on an existing enable takes register groups that share one load condition in the
  Yosys netlist, and those registers lose their own enable, so a wrong gate enable gives
  a wrong value (design review DR32). The script fails a row whose groups have different
  conditions. The coder's FIFO has one gate per entry, each on its own write enable.
* The correlator's lag counters load in every cycle, adding ``agree`` or shifting. Their
  gate's enable is ``shift_out`` or the lag's ``agree``, and the counter then adds one, so
  a gate held on counts wrong. Its on-fraction is the mean fraction of cycles in which a
  counter changes.
* Three idle-hold enables remain: the filter's adder tree, the solver's multiply-accumulate
  pipeline and the packer's accumulator. They load in every cycle today and hold only while
  their unit is idle, so a mutant that holds them on changes power only. Their saving is
  counted in the input window only, and nothing of it in the processing window. Their
  gates take data registers only; requests, write enables, addresses and done flags that
  load in every cycle stay ungated, since a held value there would act. The reason
  given for each, that the held value is not read while the unit is idle, is to be
  confirmed on the RTL and stated in the specification when the gates are written.
* The synchronizers, reset synchronizers, the sequencer's deadline monitor, the registers
  that the ring interface and the TAP read, and the SRAM wrappers' capture registers are
  not gated. The capture registers (6.7 mW with their clock share) take ``A_DOUT`` on the
  tightest paths of the chip, and a gate in their clock would move their edge against the
  macro's.

A gate saves (1 - on) of its registers' sequential power and of the leaf clock buffers'
share that drives them, less the gate's own power (1.76 uW in the processing window, from
the filter's 88 gates). The upper levels of the tree and the enable multiplexers that
the gates replace are left out, so the estimate is low there, and the data part of a
flop's internal power is counted as clock power, so it is high there.

.. include:: power_1_2_gate_plan.rst

The plan saves 19.8 mW in the processing window (69.02 to 49.19 mW) and 28.9 mW in the
input window (56.60 to 27.75 mW). Continuous operation falls from 63.56 to 39.76 mW,
37.4% less, against the target of 20%. The lag counters give more than a third of it.

Not done
--------

* The gates are planned, not built, and the saving is an estimate from the power of
  release 1.2's netlist; the RTL change, layout and sign-off of release 1.3 follow.
* Each enable's on-fraction is measured on the RTL's workload run, not on the netlist, and
  one cycle of the enable's own timing is not modelled.
* The windowed runs used a copy of the 1.2 configuration in the build folder, not
  committed.
