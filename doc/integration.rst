=================
Integration notes
=================

Inesite-DST is delivered as one flat chip, ``dst_chip``, with its own pad ring, seal ring
and fill. There is no level below it to integrate. The chip is a square die of about
3258.36 x 3258.36 um with 72 pads, and the core clock ``clk`` runs at 101.6064 MHz.
The port behaviour and the registers are specified in the document
"Interface", and the design and its budgets in the document "Inesite-DST specification".

The die runs from (0, 0) to (3258.36, 3258.36) um and the core from (363.84, 362.88) to
(2894.40, 2895.48) um.


Pad ring
========

The ring uses the kit's ``sg13g2_io`` cells. The I/O cells are 80 x 180 um, the corners
are ``sg13g2_Corner`` (180 x 180 um), and the gaps are closed with ``sg13g2_Filler``
cells, so the supply rails of the ring run unbroken. A 70 x 70 um bond pad
(``bondpad_70x70``) sits outside each of the 72 pad cells, and the seal ring lies a
further 70 um out. Each signal pad is a 3.3 V CMOS pad.

The tables give the pads of each side in the order in which they stand, west and east
from south to north, north and south from west to east. The instance name of a supply
pad gives its kind, the letter of its side (w, e, s or n) and its number among the pads
of that kind on that side, counted from 0 in the order in which they stand. The chain
and pin map gives the bond-pad centre of every signal pad in die coordinates.

Release 1.1 keeps the bond-out of release 1.0, so every pad has the side, position, pad
cell and bond-pad centre it had there. Only supply pads changed, and only in name. The
ring of release 1.0 took them in name order, and several stood on a side other than the
one their name gives.
``make check-bondout`` holds the pin map to the release 1.0 table by pad function (port or
supply kind), position and bond-pad centre within 0.01 um, and ignores instance names.

The pin map also gives the bond-pad centre of each supply pad, taken as the bond pad
nearest to its pad cell.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 9
     - 2
     - 2
     - 1
     - 1
   * - east
     - 12
     - 1
     - 1
     - 2
     - 2
   * - south
     - 9
     - 2
     - 2
     - 2
     - 2
   * - north
     - 18
     - 1
     - 1
     - 1
     - 1

West side
---------

.. csv-table::
   :header: Position, Pad, Direction, Pad cell, Instance
   :widths: 10 22 18 28 22

   1, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_w0``
   2, ``dsd_data[0]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_0``
   3, ``dsd_data[1]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_1``
   4, ``dsd_data[2]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_2``
   5, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_w0``
   6, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_w0``
   7, ``dsd_data[3]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_3``
   8, ``dsd_data[4]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_4``
   9, ``dsd_data[5]``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_data_5``
   10, ``dsd_bclk``, in, ``sg13g2_IOPadIn``, ``u_pad_dsd_bclk``
   11, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_w1``
   12, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_w1``
   13, ``clk``, in, ``sg13g2_IOPadIn``, ``u_pad_clk``
   14, ``rst_n``, in, ``sg13g2_IOPadIn``, ``u_pad_rst_n``
   15, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_w0``


East side
---------

.. csv-table::
   :header: Position, Pad, Direction, Pad cell, Instance
   :widths: 10 22 18 28 22

   1, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_e0``
   2, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_e0``
   3, ``out_data[0]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_0``
   4, ``out_data[1]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_1``
   5, ``out_data[2]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_2``
   6, ``out_data[3]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_3``
   7, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_e0``
   8, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_e0``
   9, ``out_data[4]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_4``
   10, ``out_data[5]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_5``
   11, ``out_data[6]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_6``
   12, ``out_data[7]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_data_7``
   13, ``out_valid``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_valid``
   14, ``out_clk``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_clk``
   15, ``out_ready``, in, ``sg13g2_IOPadIn``, ``u_pad_out_ready``
   16, ``out_error``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_out_error``
   17, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_e1``
   18, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_e1``


South side
----------

.. csv-table::
   :header: Position, Pad, Direction, Pad cell, Instance
   :widths: 10 22 18 28 22

   1, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_s0``
   2, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_s0``
   3, ``ring_clk``, in, ``sg13g2_IOPadIn``, ``u_pad_ring_clk``
   4, ``ring_rst_n``, in, ``sg13g2_IOPadIn``, ``u_pad_ring_rst_n``
   5, ``ring_din``, in, ``sg13g2_IOPadIn``, ``u_pad_ring_din``
   6, ``ring_dout``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_ring_dout``
   7, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_s0``
   8, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_s0``
   9, ``tck``, in, ``sg13g2_IOPadIn``, ``u_pad_tck``
   10, ``tms``, in, ``sg13g2_IOPadIn``, ``u_pad_tms``
   11, ``tdi``, in, ``sg13g2_IOPadIn``, ``u_pad_tdi``
   12, ``tdo``, out (three-state), ``sg13g2_IOPadTriOut16mA``, ``u_pad_tdo``
   13, ``trst_n``, in, ``sg13g2_IOPadIn``, ``u_pad_trst_n``
   14, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_s1``
   15, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_s1``
   16, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_s1``
   17, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_s1``


North side
----------

.. csv-table::
   :header: Position, Pad, Direction, Pad cell, Instance
   :widths: 10 22 18 28 22

   1, ``IOVDD``, supply, ``sg13g2_IOPadIOVdd``, ``u_pad_iovdd_n0``
   2, ``scan_in[0]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_0``
   3, ``scan_in[1]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_1``
   4, ``scan_in[2]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_2``
   5, ``scan_in[3]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_3``
   6, ``VDD``, supply, ``sg13g2_IOPadVdd``, ``u_pad_vdd_n0``
   7, ``scan_in[4]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_4``
   8, ``scan_in[5]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_5``
   9, ``scan_in[6]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_6``
   10, ``scan_in[7]``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_in_7``
   11, ``test_mode``, in, ``sg13g2_IOPadIn``, ``u_pad_test_mode``
   12, ``scan_en``, in, ``sg13g2_IOPadIn``, ``u_pad_scan_en``
   13, ``scan_out[0]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_0``
   14, ``scan_out[1]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_1``
   15, ``scan_out[2]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_2``
   16, ``scan_out[3]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_3``
   17, ``VSS``, supply, ``sg13g2_IOPadVss``, ``u_pad_vss_n0``
   18, ``scan_out[4]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_4``
   19, ``scan_out[5]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_5``
   20, ``scan_out[6]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_6``
   21, ``scan_out[7]``, out, ``sg13g2_IOPadOut16mA``, ``u_pad_scan_out_7``
   22, ``IOVSS``, supply, ``sg13g2_IOPadIOVss``, ``u_pad_iovss_n0``

Supplies
========

The core runs from VDD at 1.2 V and the I/O cells from IOVDD at 3.3 V, each with its own
ground (VSS and IOVSS). Six VDD and six VSS pads feed the core ring, and six IOVDD and
six IOVSS pads feed the I/O cells. Every side has at least one pad of each kind. The core
ring and the pad connections are sized for the all-macro MBIST current, as the document
"Inesite-DST specification", section Power grid, derives. The 2% IR budget belongs to the
chip alone and covers no drop in the package or on the board.


Board loads and drivers
=======================

Timing and sign-off assume the board below, and the loads are upper limits for the
board. The input driver is set on every input, the clocks included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Driver or load
   * - every input
     - driven as by ``sg13g2_buf_4``
   * - ``tdo``
     - 9.5 pF
   * - every other output
     - 10 pF

The 9.5 pF on ``tdo`` is a requirement on the test board. ``tdo`` leaves through
``sg13g2_IOPadTriOut16mA``, and every three-state pad of the kit is characterized to
10 pF in all, its own 0.25 pF included. With 10 pF on the line the pad of ``tdo`` would
see 10.25 pF, beyond its tables. The test board must therefore keep the ``tdo`` line, the
tester's input included, at 9.5 pF.

The Liberty of the output pads gives their ``pad`` pins a ``max_capacitance`` of 2.1 pF,
far below the board load, so sign-off holds those pins to the range of their delay tables
instead.

``clk`` comes from the recorder's audio clock at 36 times the DSD bit rate. ``ring_clk``
and ``tck`` come from the host and the tester and may stop between accesses.
``test_mode`` is tied low on the board.


Output port at the receiver
===========================

``out_clk`` is ``clk`` divided by four (25.4016 MHz, 39.3676 ns) and leaves through the
same pad cell as the data into the same load. It is high in phases 0 and 1 of the port's
2-bit phase counter and low in phases 2 and 3, and it rises at the start of phase 0.
``out_data``, ``out_valid`` and ``out_error`` are launched at the start of phase 1, one
``clk`` period after ``out_clk`` rises, and are held for four ``clk`` periods.

The receiver strobes them on the next rising edge of ``out_clk``, three ``clk`` periods
after their launch. Timing holds them stable at the chip's pins from 17.7 ns before that
edge of ``out_clk`` at its pin (output delay 17.7 ns) until the edge itself (0 ns), so
the receiver may need up to 17.7 ns of setup and no hold time, both at the chip's pins.
The derivation of these margins is given in the document "Inesite-DST specification",
section Timing budgets, and the flow control with ``out_ready`` in the document
"Interface", section Output stream.

During a core reset ``out_clk`` is held high and the data outputs low.


Resets
======

Each clock domain has its own reset, and the three resets can be asserted and released
in any order. At power-up, ``rst_n``, ``ring_rst_n`` and ``trst_n`` are held low until the
supplies and ``clk`` and ``ring_clk`` are stable. Each reset then stays low for at least
its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Reset
     - Domain
     - Minimum low time
     - After the release
   * - ``rst_n``
     - core, ``clk``
     - 100 ns (ten ``clk`` periods)
     - The register file acts on a request from the first ``clk`` cycle after two ``clk``
       edges.
   * - ``ring_rst_n``
     - register ring, ``ring_clk``
     - 240 ns (three ``ring_clk`` periods, at least two rising edges)
     - A start bit is recognized from the third rising ``ring_clk`` edge.
   * - ``trst_n``
     - TAP, ``tck``
     - 10 ns
     - The TAP acts on the first rising ``tck`` edge.

``trst_n`` is released without a synchronizer, so ``tms`` is held high, or ``tck``
stopped, while it rises. On a board without a JTAG host, ``trst_n`` is pulled low so that
the TAP stays in Test-Logic-Reset and ``tdo`` stays at high impedance. After a core reset
the encoder is disabled until the host writes CONTROL.enable over the register ring. The
effect of each reset inside the chip is given in the document "Inesite-DST
specification", section Resets, and at each port in the document "Interface", section
Resets at the ports.

In ``shift`` and ``capture`` the tester holds all three resets high. With ``test_mode``
high the reset synchronizers are bypassed, and ``rst_n`` and ``ring_rst_n`` reach the
flops straight from their pins.


Scan
====

The chip has eight scan chains, stitched by placement after the flops were replaced with
scan flops. A lockup latch (``sg13g2_dllrq_1``) stands at each change of clock domain
along a chain. Each chain reaches its ``scan_out`` pad through an AND gate with
``test_mode``, so the pad stays low outside test mode. The first stages of the
synchronizers and the three falling-edge flops, which launch ``tdo`` and its enable and
hold the MBIST start toggle, are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 12 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - ``shift``
     - 1
     - 1
     - held high
     - ``clk``, ``ring_clk`` and ``tck`` at 40 ns (25 MHz), rising together
   * - ``capture``
     - 1
     - 0
     - held high
     - ``clk`` 9.8419 ns, ``ring_clk`` 80 ns, ``tck`` 50 ns

The tester changes ``test_mode`` and ``scan_en`` only while the clocks are stopped. In
``shift`` it drives ``scan_in`` no later than 16 ns after the rising clock edge at the
pins and strobes ``scan_out`` from 16 ns before the next rising edge up to that edge. The
three clocks must rise together, because the lockup latches are timed with their edges
aligned. The functional outputs, ``out_clk`` among them, are not timed in ``shift`` and
are masked, and the functional inputs are held still.

A full load takes as many shift cycles as the longest chain has flops. The chains of the
release build are below. Their lengths and the place of the lockup latches follow the
placement, and the chain and pin map of each build gives them, with the flops and lockup
latches in shift order, their clocks and edges.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 14 44

   * - Chain
     - Input
     - Output
     - Flops
     - Clock domains in shift order
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,655
     - ``clk`` (744), ``ring_clk`` (95), ``tck`` (71), ``clk`` (745), with three lockup
       latches
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,655
     - ``clk``
   * - 2 to 7
     - ``scan_in[2]`` to ``scan_in[7]``
     - ``scan_out[2]`` to ``scan_out[7]``
     - 1,654 each
     - ``clk``

Results in simulation
---------------------

Both test procedures were simulated on the final netlist of the release build.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Test
     - Clocks
     - Result
   * - Scan shift through all eight chains (``make check-scan``)
     - ``clk``, ``ring_clk`` and ``tck`` at 25 MHz, rising together
     - pass: 3,326 shift cycles, 13,374 bits unloaded and compared, 13,234 flops
       checked
   * - MBIST through the TAP (sign-off's netlist simulation of the chip testbench)
     - ``clk`` at 101.6064 MHz, ``tck`` at 20 MHz
     - pass from random and all-ones register starts, 20,521 ``clk`` cycles, status
       0x0001
   * - MBIST with a fault planted at one macro of each kind (``make check-mbist-faults``)
     - as above
     - pass: the status and fail map name exactly the faulty macro in every case


Test access port
================

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that captures
0b0101. Instructions and data registers shift least significant bit first. There is no
boundary scan, because the tester contacts every pad.

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 50

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - 0b0001
     - 32
     - 0x2D570001 on release 1.2 (revision 2), 0x3D570001 on release 1.3 (revision 3)
       and 0x4D570001 from release 1.4 (revision 4), selected in Test-Logic-Reset
   * - BYPASS
     - 0b1111 and every unused code
     - 1
     - captures 0
   * - MBIST_CTRL
     - 0b1000
     - 1
     - captures 0. Update-DR with 1 requests an MBIST start.
   * - MBIST_STATUS
     - 0b1001
     - 16
     - MBIST status, below

``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and may arrive up to 25 ns
after it. ``tdo`` is launched on the falling edge of ``tck`` and driven only in Shift-DR
and Shift-IR. Its output delay is 25 ns against that falling edge, and it is bounded to
15 ns from the falling edge of ``tck`` at its pad to ``tdo`` at its pad. The tester
strobes ``tdo`` on the next rising edge of ``tck``. With ``tck`` at 50 ns and 50% duty,
``tdo`` is valid 10 ns before that edge. These figures hold for the 9.5 pF on the ``tdo``
line.

MBIST
-----

MBIST runs March C- on all ten macros at once through their BIST ports, with
``test_mode`` and ``scan_en`` low and ``clk`` at its functional period. A run takes
2 x 10 x 1,024 = 20,480 ``clk`` cycles and a few guard cycles, under 21,000 cycles
(about 0.21 ms), against the requirement of 50,000. The chip testbench measures 20,521
cycles from the start to done. ``tck`` only starts the run and reads
its status.

A start is accepted only while the encoder is disabled, the sequencer is idle and the
FIFO and the output port are empty, which is the state after a core reset. ``rst_n`` must
be high, because a start requested during a core reset is lost. From Run-Test/Idle the
tester:

#. loads MBIST_CTRL (0b1000) into the instruction register,
#. shifts a 1 into the data register and passes Update-DR, whose falling ``tck`` edge
   requests the start (``tck`` may stop low there),
#. loads MBIST_STATUS (0b1001), and
#. repeats Capture-DR and Shift-DR of the 16-bit status until done is set, then reads
   fail and the fail map.

The status bits pass two-flop synchronizers on ``tck``, so a Capture-DR at least two
``tck`` cycles after a change sees it. Done is set one ``clk`` cycle after fail and the
fail map take their final values, so a capture that shows done also shows them. A run without a fault ends with MBIST_STATUS at
0x0001. If start_refused is set instead of running, the encoder was enabled or still held
data. After MBIST the encoder starts again only through a new enable, and the memory
contents are not kept.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [0]
     - done, set at the end of a run and held until the next accepted start
   * - [1]
     - fail, set if any macro failed, held like done
   * - [2]
     - running
   * - [3]
     - start_refused, set by a refused start and cleared by the next accepted start
   * - [13:4]
     - fail map, one bit per macro (below), held like done
   * - [15:14]
     - 0

.. list-table:: Fail map
   :header-rows: 1
   :widths: 16 24 60

   * - Bit
     - Instance
     - Macro
   * - [4] to [9]
     - ``u_ring0`` to ``u_ring5``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
   * - [10]
     - ``u_acf_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - [11]
     - ``u_coef_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - [12]
     - ``u_table_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - [13]
     - ``u_fifo_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``

A two-port macro is tested on port A and then on port B, and its bit covers both. A core
reset aborts a running MBIST and clears its status.


Process-monitor keep-out
========================

A 250 x 250 um square at the core's north-east corner is kept for the test group's
ring-oscillator process monitor. It stands where the monitor stood on earlier parts, so
wafer-sort correlation carries over. The chain and pin map gives its die coordinates. In
the square die it runs from (2644.40, 2645.48) to (2894.40, 2895.48) um.

Below TopMetal1 the square holds nothing of this block. It has no rows, cells, wires or
vias up to TopVia1, and the fill step leaves it out of the Activ, GatPoly and Metal1 to
Metal5 fill. The monitor can therefore be merged there on every layer below TopMetal1.
The core grid's TopMetal1 and TopMetal2 straps cross the square, so the monitor must not
use either layer there. No fill of any layer is placed in it.

The delivered GDS marks the square with one no-fill box on each of Activ, GatPoly and
Metal1 to Metal5, on the kit's nofill layers (datatype 23, from ``Activ.nofill`` on 1/23
to ``Metal5.nofill`` on 67/23). A fill run after the merge therefore leaves the square
clear. The keep-out check of the GDS fails when any of the seven markers is missing or
does not cover the whole square. The GatPoly marker must be at most 400 um across (rule
GFil.i), which the 250 um square meets. The GDS of release 1.0 carries no markers, so a
fill run over it must keep the square clear by its own means.


Metal-only changes
==================

From release 1.1 the base layers carry what a functional fix in metal needs. Spare cells
stand in groups over the logic area, the revision bits come from tie pairs, and decap
cells fill part of the free sites.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - Contents
   * - Spare group ``spare_<n>_*``
     - two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one each of
       ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbp_1``,
       with four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` of its own
   * - Revision bits
     - IDCODE bits 31:28 and the ID register's bits 7:0, one tie pair each, as the
       specification's section Revision bits gives
   * - Decap
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in part of the free sites, none beside a
       spare group

A group's cells stand in four rows within about 18 x 15 um, placed where the
logic lies, so that every standard cell has a group within 150 um. No group stands in
the keep-out, in a macro halo or in a channel narrower than its footprint. Every input
is tied low through the group's own tie cells, except the flop's ``RESET_B``, which is
tied high. The flop's clock is tied low, so it is on no clock net and in no scan chain.
Every output is open. A change connects the inputs it needs to the new logic, leaves the
rest tied, and takes the output where it is wanted. The gates and ties are dont_touch
in the database, and the flop is not, because the clock tree builder stops on a
dont_touch flop. The scan checks leave every ``spare_`` instance out of the chains and
report how many they left out.

The decap cells stay through every later step, since the flow removes only the plain
fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) when it refills. The rows beside each
spare group hold no decap, and no region has more than half of its free sites in decap,
so a change finds room for new cells near every group.


Chain and pin map
=================

The chain and pin map (``dst_chip_scan_map.json``) is written from the final database
with the hand-off views. In the RTL ``scan_out[7:0]`` is driven low, and the chains are
stitched by the flow after placement, so the map is the reference for the test program.
It gives:

* for each of the eight chains, its ``scan_in`` and ``scan_out`` ports and pads, its
  length, and its flops and lockup latches in shift order with their clocks and edges,
* for each of the 72 pads, its instance, pad cell and side, and for each signal pad its
  port and bond-pad centre in die coordinates, and
* the die coordinates of the process-monitor keep-out.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - View
     - File in build/dst_chip/views
     - Target
     - Checks passed in the release build
   * - GDS with seal ring and fill
     - ``dst_chip.gds``
     - ``views-gds``
     - sign-off DRC and LVS, keep-out check of the GDS; from release 1.5 the kit's
       extra and recommended rules on the fill and TopMetal2 layers
   * - LEF abstract
     - ``dst_chip.lef``
     - ``views-abstract``
     - read back in OpenROAD: 3258.36 um square, 52 pins
   * - Liberty
     - ``dst_chip_slow.lib``, ``dst_chip_typ.lib``, ``dst_chip_fast.lib``
     - ``views-abstract``
     - read back in OpenROAD
   * - Verilog netlist
     - ``dst_chip.v``
     - ``views-netlist``
     - the netlist that sign-off judged (equivalence with synthesis and RTL, netlist
       simulation of the chip testbench, scan shift and MBIST fault test) with the
       antenna diodes added, below
   * - LVS netlist (SPICE)
     - ``dst_chip_lvs.cdl``
     - ``views-lvs``
     - instance count against the final database
   * - SPEF at maximum, nominal and minimum RC
     - ``dst_chip_max.spef``, ``dst_chip_nom.spef``, ``dst_chip_min.spef``
     - ``views-spef``
     - read in STA with the netlist and each mode's SDC, below
   * - SDC of each mode
     - ``dst_chip_func.sdc``, ``dst_chip_shift.sdc``, ``dst_chip_capture.sdc``,
       ``dst_chip_mbist.sdc``
     - ``views-sdc``
     - read with the netlist and SPEF in all four modes at three corners, below
   * - Chain and pin map
     - ``dst_chip_scan_map.json``, ``dst_chip_chains.csv``, ``dst_chip_pins.csv``,
       ``dst_chip_scan_map.txt``
     - ``views-map``
     - the map's own chain and pad checks, and the scan shift simulation, which reads
       the JSON map

``make views`` builds them all. Each SDC view ends with ``set_propagated_clock
[all_clocks]``, because the views constrain the routed netlist with its SPEF, where the
built clock tree gives every arrival, and sign-off times the same mode constraints with
its clocks propagated. The constraints set no clock latency or transition of their own,
and their uncertainty (0.30 ns setup, 0.05 ns hold) is the one that sign-off applies.

The SDC views of release 1.0 lack that line, so a reader of those views must set the
clocks propagated after reading them. With that, the netlist, the SDC of ``func`` and the
SPEF of each corner gave +0.671 ns of setup at the slow corner (sign-off +0.662 ns) and
+0.032 ns of hold at the fast corner (sign-off +0.032 ns). Without it every mode and
corner still read without error and with positive slack.

From release 1.2 sign-off reads the kit's own Liberty for the standard cells (revision
0.1.4), the I/O cells and all four SRAM macros, the SRAMs' -55 C views standing in at the
fast corner, and the Liberty views are written with the same files. ``check-views`` reads
the views back in that way: the netlist view with each mode's SDC and the SPEF of each
corner, then the view's own Liberty and LEF. The release 1.1 views read this way give
-0.0004 ns of hold at the fast corner, at the BIST write enable of ``u_ring1``, which is
why release 1.2 mends the kit Liberty's hold misses in its metal change.

The netlist view holds the antenna diodes (``sg13g2_antennanp``) of the layout, though
they have no function, because the SPEF names them as pins of their nets. A reader that
lacks them drops those nets' parasitics: the release 1.2 views with the final netlist in
place of the netlist view read -0.0138 ns of hold at the table RAM's ``B_ADDR[5]``, where
sign-off and the netlist view give +0.029 ns. Fill, decap, pad fillers, corners and bond
pads are left out of it. The release 1.0 and 1.1 netlist views lack the diodes.

The SRAM and pad masters in the GDS view carry the kit's drawn shapes and labels. In the
release 1.2 GDS the two two-port SRAM masters each place their own copies of three kit
cells (``RM_IHPSG13_2P_BLDRV_CORE``, ``RM_IHPSG13_2P_BLDRV`` and
``RM_IHPSG13_2P_COLCTRL2``, renamed with ``_512x32`` or ``_1024x32``), because the two kit
files define those cells differently under one name. The releases 1.0 and 1.1 GDS hold one
merged cell of each, with 256 Metal2 labels in each two-port master that its kit cell
lacks. A reader that replaces the masters by name from the kit's files gets the same
drawn shapes either way.


Sign-off state
==============

There is one sign-off level, ``dst_chip``. ``signoff run`` covers the four modes at the
slow, typical and fast corners, and the project's own checks cover scan shift through
every chain of the final netlist, the four-state reset check, utilization and the fixed
outline, chain balance, scan wirelength, hold-buffer area, the keep-out and its no-fill
markers, pin sides, the IR drop in each mode, the MBIST fault test on the final netlist,
the spare groups, the revision tie pairs, the decap cells and the bond-out of release
1.0. From release 1.2 they also cover the unit testbenches, the fingerprint of release
1.1, the comparison of the base and revised GDS layer by layer, the pad and SRAM masters
against the kit's GDS, and the views read back.

The chip is signed off. ``make signoff`` from a clean checkout of commit 2aa7b25 ended
SIGNOFF PASS with every own check passing. Release 1.0 is that build, judged again by
``signoff run --release`` at commit c9fa8ba, which also ended SIGNOFF PASS. The README of the repository
gives each figure with the run that made it.

Release 1.1 is the build of ``make signoff`` from a clean checkout of commit cbd10fc,
which ended SIGNOFF PASS with every own check passing. ``signoff run --release`` on that
build, at commit 7dff023, also ended SIGNOFF PASS. The views of release 1.1 come from
that build. Its spare groups number 158 (2.15% of the cell area), so that every cell has
a group within 150 um, and its decap cells 15,028.

Release 1.2 is a metal-only revision of release 1.1 (revision 2), timed with the kit's own
Liberty. ``make signoff`` from a clean checkout of commit 5e9a476 built the 1.1 base from
its commit, found it equal to the fingerprint of the delivered 1.1 files, applied the patch
and ended SIGNOFF PASS with every own check passing. Release 1.2 is that build, judged
again by ``signoff run --release`` at commit 81a9a01, which also ended SIGNOFF PASS. The views of release
1.2 come from that build.

Release 1.3 is a new base built from the RTL by the full flow, with the function, outline
and bond-out of release 1.2, revision 3 (IDCODE 0x3D570001, ID 0x0D570102) and 271 clock
gates. The gates are internal: no port, register or protocol changes, and the port budgets
are those of release 1.2. The output port's byte registers and its ``out_clk`` divider sit
behind two gates of the same cell, with the same delay cells ahead of both, so the data
and the forwarded clock leave together within 0.15 ns of the mean arrival of ``clk`` and
the 17.7 ns output budget is timed with them. Their clock arrives 2.90 ns after the
``clk`` pin at the slow corner, against 2.97 ns in the first pass of release 1.3, because
the tree as a whole is shorter; the budget at the receiver counts from ``out_clk`` and does
not change. The scan port registers are within 0.09 ns of the mean arrival of ``clk``, and
the ``tdo`` and ``tdo_en`` registers at most 0.33 ns after the mean arrival of ``tck`` at
the slow corner, well inside the 16 ns and 25 ns budgets. In ``shift`` the gates are held
open by ``scan_en`` on their test enable, so every chain shifts on every edge as before. The eight chains are
stitched again by placement, so their order differs from release 1.2's, and the chain map
of the 1.3 views must be used with its IDCODE. Release 1.3 is signed off by the fourth
clean pass of its record, and ``signoff run --release`` on that build fails only its
mutant bar (README, section Closed and open). Its own checks are those of release 1.1 with
the unit testbenches, the kit master comparison, the views read back, the clock-gate enable
timing, the idle-hold proofs, the proof of the one survivor that can be proved, and the
continuous-operation power.

Release 1.4 is a new base built from the RTL by the full flow, with the outline, bond-out
and clock gates of release 1.3 and revision 4 (IDCODE 0x4D570001, ID 0x0D570103). The
MBIST start is requested at the falling edge of ``tck`` in Update-DR and done is set one
``clk`` cycle after the final fail and fail map (section MBIST); no port or port budget
changes. The start toggle is a falling-edge flop and in no chain, so the eight chains are
stitched again and the chain map of the 1.4 views must be used with its IDCODE. The
``tdo`` and ``tdo_en`` registers are at most 0.33 ns after the mean arrival of ``tck``
at the slow corner. Release 1.4 is signed off by the clean pass of its record, with its
own checks those of release 1.3. ``signoff run --release`` was not run on it (README,
section Closed and open).

Release 1.5 is release 1.4 built again with the GatPoly fill overhanging the Activ fill
by 0.2 um, metal fill at least 1 um wide across every step, and the core ring's two lines
5 um apart on TopMetal1 and TopMetal2. The netlist, revision, ports, pads and budgets are
those of release 1.4, and the chains are stitched again, so the chain map of the 1.5
views must be used. ``signoff run`` on its build ended SIGNOFF PASS, and the own checks
that ran passed, among them the kit's extra and recommended rules on the fill and
TopMetal2 layers. Which own checks did not run is listed in the README of the repository,
section Closed and open.

These parts are not checked:

* No ATPG patterns and no fault coverage are produced, and ``capture`` is timed but no
  capture pattern is simulated.
* The IR script feeds the rails at the supply pads' core-side pins and takes the supply
  path outside them as ideal. It uses average power per mode at the typical corner with
  the nominal extraction, and leaves out dynamic drop, decoupling, the I/O supplies and
  electromigration.
* Sign-off leaves the kit's extra DRC rules out at this size and runs none of the kit's
  recommended rules. ``make check-kit-drc`` runs both, with the main rules, on the fill,
  no-fill, TRANS and TopMetal2 layers of the whole chip, and the floorplan check holds
  the spacing beside the wide TopMetal2 supply lines, which the kit's TM2.bR does not
  find between two wide lines. The extra and recommended rules of the other layers are
  not run.
* The MBIST fault test does not count at a release, because sign-off counts an extra
  testbench neither there nor in its netlist simulation.
