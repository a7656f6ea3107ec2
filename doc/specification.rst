=========================
Inesite-DST specification
=========================

Inesite-DST is a six-channel lossless encoder for one-bit DSD audio, made for
professional mastering recorders. It samples six DSD lines at 2.8224 MHz, buffers
each channel in its own SRAM ring and codes each frame of 37,632 bits per channel
into one Direct Stream Transfer (DST) frame, as defined for lossless coding of
oversampled audio in ISO/IEC 14496-3. For each channel it computes the
autocorrelation of the frame, solves for a prediction filter of up to ``MAX_ORDER``
taps and builds a probability table. One arithmetic coder then codes the prediction
errors of all six channels. Coded frames leave on an 8-bit source-synchronous port
with a forwarded clock.

The chip is built in IHP SG13G2 with the kit's standard cells, SRAM macros and I/O
cells. It is one flat level, ``dst_chip``, which holds the 72-pad ring and the core
``dst_core``. The core clock ``clk`` runs at 101.6064 MHz, 36 times the DSD bit rate,
and is taken from the recorder's audio clock. A serial register ring on its own clock
controls the encoder, and an IEEE 1149.1 test access port (TAP) starts and reads the
memory test. The core holds about 32,000 standard-cell instances and ten SRAM macros.

The frame syntax, the analysis numerics and the coder arithmetic are specified in the
document "DST frame format and encoder numerics". What is seen at the ports and in the
registers is specified in the document "Interface".


Units and pipeline
==================

All datapath units run on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 46 18

   * - Unit
     - Module
     - Function
     - Memory
   * - Input framer
     - ``dst_framer``
     - Takes the synchronized DSD bits, packs each channel into 64-bit words, writes
       one word per channel when it completes and tracks the frame position (588 words
       a frame).
     - six rings
   * - Ring wrapper (six)
     - ``dst_ring_ram``
     - Single-port ring written by the framer and read by one reader at a time.
     - ``u_ring0`` to ``u_ring5``
   * - Autocorrelation
     - ``dst_autocorr``
     - One bit per cycle against a history of ``MAX_ORDER`` bits, one 16-bit lag
       counter per lag, writes lags 1 to ``MAX_ORDER``.
     - acf RAM
   * - Levinson-Durbin solver
     - ``dst_levinson``
     - Fixed-point recursion up to ``MAX_ORDER``, order choice and 9-bit coefficient
       quantization. This is the one control-heavy unit.
     - acf RAM, coefficient RAM, table RAM port A
   * - Prediction filter
     - ``dst_predict``
     - Six banks of ``MAX_ORDER`` 9-bit coefficients, six histories and one pipelined
       adder tree. Pass 1 runs per channel and counts errors per prediction magnitude.
       Pass 2 runs per frame and feeds the coder.
     - table RAM port B
   * - Arithmetic coder
     - ``dst_coder``
     - One coder state per frame, one symbol per cycle, renormalization and byte
       output with carry resolution.
     -
   * - Frame packer
     - ``dst_packer``
     - Writes the header word, the DST frame header with all filters and tables, and
       then the coded data or the plain frame, as 32-bit FIFO words.
     - FIFO port A
   * - Output port
     - ``dst_out_port``
     - Reads the FIFO, launches one byte per ``out_clk`` period, divides ``clk`` by
       four for ``out_clk`` and synchronizes ``out_ready``.
     - FIFO port B
   * - Sequencer
     - ``dst_sequencer``
     - Frame and channel schedule, deadline monitor and error flags.
     -
   * - Register file
     - ``dst_regs``
     - Control and status registers and the rules for enable.
     -
   * - Register ring
     - ``dst_ring_if``
     - Serial register access on ``ring_clk`` and the handshake into the register
       file.
     -
   * - TAP
     - ``dst_tap``
     - IEEE 1149.1 controller on ``tck`` with IDCODE, BYPASS and MBIST control and
       status.
     -
   * - MBIST controller
     - ``dst_mbist``
     - March C- on all ten macros through their BIST ports.
     - all macros
   * - Infrastructure
     - ``dst_sync``, ``dst_reset_sync``, ``dst_clock_gate``, ``dst_sp_ram``,
       ``dst_tp_ram``
     - Synchronizers, reset synchronizers, clock gates around ``sg13g2_slgcp_1`` and
       the other RAM wrappers.
     -

``MAX_ORDER`` is an RTL parameter between 80 and 128. The coefficient banks, the adder
tree and the lag counters scale with it, and together they hold most of the logic. It
is set at first synthesis to bring the chip nearest 32,000 cells. The first synthesis
gave 64,010 cells at 100, so it is 80 (52,159 cells after placement), as the run records
show, and it stays 80 at RTL freeze.

A DST frame carries every channel's filter and probability table, followed by one
arithmetic-coded block in which the symbols run bit 0 of channels 0 to 5, then bit 1 of
channels 0 to 5, and so on, through one coder state. Analysis therefore runs per
channel and coding per frame.

The sequencer runs the analysis in steps 0 to 7. In step *s* the correlator works on
channel *s*, the solver on channel *s* - 1 and the filter's pass 1 on channel *s* - 2,
each where that channel exists. A step starts its units together and ends when all of
them are done. The acf RAM holds the lags of two channels, which lets the correlator run
one channel ahead of the solver. With a region for each channel in the table RAM, the
solver writes one channel's coefficients on port A while the filter works on another
channel's region on port B.

Pass 2 then runs twice over the frame. The count pass (pass 2a) codes all symbols with
the output dropped and yields the length of the coded data. The sequencer then chooses
the frame type. The coded frame is sent if it is no longer than the plain frame, and
the plain frame otherwise. The packer writes the header word and, for a coded frame,
the DST frame header. The coding pass (pass 2b) codes the frame again into the FIFO,
or the packer reads the plain frame from the rings. In both passes the filter streams
the six rings, one channel bit per cycle in the order of the coded block, after the
frame's first symbol.

The coder's range update (an 8-by-8 multiply, a 12-bit subtract and the renormalizing
shift) is a true one-cycle loop. The symbol and its probability arrive a cycle early,
so both candidate ranges and their shift counts are computed in parallel and one is
selected. The filter's adder tree and the correlator's broadcast of the newest bit to
every lag counter are feed-forward and are pipelined, with the newest bit registered in several
copies.


Revision bits
=============

The TAP's IDCODE reads 0x4D570001 and the register file's ID register 0x0D570103, as
given in the document "Interface", sections Test access port and Registers. Twelve of
their bits can be changed in a metal-only revision: the IDCODE version field (bits 31:28,
now 4) and the low byte of ID (bits 7:0, now 0x03). These twelve bits are the only
metal-programmable bits of the chip; every other bit of IDCODE and ID is fixed in the
logic.

Each of these bits comes from its own tie pair, an instance of ``dst_rev_bit`` that holds
an ``sg13g2_tiehi`` (``u_tiehi``) and an ``sg13g2_tielo`` (``u_tielo``) placed side by side.
The bit's net is connected to the cell that gives its present value, and the output of the
other cell is left open. Synthesis and the physical flow keep both cells of every pair,
and each pair is placed beside the logic it drives.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - Release
     - Revision
     - IDCODE
     - ID
     - Change
   * - 1.0
     - 1
     - 0x1D570001
     - 0x0D570100
     - first release
   * - 1.1
     - 1
     - 0x1D570001
     - 0x0D570100
     - same function as 1.0; spare cells and decap added in a new layout
   * - 1.2
     - 2
     - 0x2D570001
     - 0x0D570101
     - metal-only revision of 1.1: ERROR_COUNT saturates at 0xFFFFFF (document
       "Interface", section Registers)
   * - 1.3
     - 3
     - 0x3D570001
     - 0x0D570102
     - new base layers with the function of 1.2; its scan chains are stitched again, so
       their order differs from that of 1.2
   * - 1.4
     - 4
     - 0x4D570001
     - 0x0D570103
     - new base layers: the filter's bank load at ``MAX_ORDER`` 127 and 128, the MBIST
       start at the falling edge of ``tck`` in Update-DR and MBIST done after the last
       fail update; the start toggle leaves the scan chains, which are stitched again

.. list-table:: Revision bits of revision 4
   :header-rows: 1
   :widths: 16 42 12 30

   * - Bits
     - Instances
     - Value
     - Connected cell
   * - IDCODE[29:28]
     - ``u_core.u_tap.u_rev_version_28`` and ``u_rev_version_29``
     - 0
     - ``u_tielo``
   * - IDCODE[30]
     - ``u_core.u_tap.u_rev_version_30``
     - 1
     - ``u_tiehi``
   * - IDCODE[31]
     - ``u_core.u_tap.u_rev_version_31``
     - 0
     - ``u_tielo``
   * - ID[1:0]
     - ``u_core.u_regs.u_rev_id_0`` and ``u_rev_id_1``
     - 1
     - ``u_tiehi``
   * - ID[7:2]
     - ``u_core.u_regs.u_rev_id_2`` to ``u_rev_id_7``
     - 0
     - ``u_tielo``

A bit is changed by moving its net from the output of one cell of the pair to the output of
the other. The reconnection is made in Metal1, and in the vias and metal above it where the
route has to move. No base layer changes, because both cells are already in place.
Revision 2 moved IDCODE bit 28 to its ``u_tielo``, bit 29 to its ``u_tiehi`` and ID bit 0
to its ``u_tiehi``. Revisions 3 and 4 are new layouts, not metal-only changes. The RTL of
revision 3 set IDCODE bit 28 and ID bit 1 to 1 and ID bit 0 to 0, and that of revision 4
sets IDCODE bit 30 and ID bit 0 to 1 and IDCODE bits 28 and 29 to 0.


Frame schedule
==============

The requirement is that all six channels of a frame are coded within 1,000,000 cycles
of the frame's last bit. The testbench measures ``frame_cycles`` from the cycle in which
the framer writes the frame's last word to the cycle in which the packer writes the
frame's last FIFO word. The figures below are estimates until the workload run measures
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Cycles
   * - Autocorrelation of one channel (37,632 bits and about 300 to write the lags)
     - about 37,900
   * - Levinson-Durbin of one channel at order 128 (one multiply-accumulate per cycle,
       a serial divider per order), hidden in its step
     - up to about 25,000
   * - Bank load, pass 1 and table of one channel (about 50 + 37,632 + 1,300)
     - about 39,000
   * - Steps 0 and 1, set by the correlator
     - about 75,800
   * - Steps 2 to 7, set by pass 1
     - about 234,000
   * - Analysis, steps 0 to 7
     - about 309,800
   * - Pass 2a (6 x 37,632 symbols and the first symbol)
     - 225,793
   * - Frame choice, header word and DST frame header
     - about 1,000
   * - Pass 2b
     - 225,793
   * - **Coded frame, in all**
     - **about 762,400**

Pass 2b runs at one symbol per cycle unless the FIFO fills. The longest coded frame that
is sent is as long as the plain frame (28,225 bytes). Written over 225,793 cycles, it
comes at one byte per eight cycles at most, while the port empties the FIFO at one byte
per four cycles.

A plain frame is 7,058 FIFO words with its header word. The packer spends four cycles on
each plain byte, the port's own rate, so the FIFO never fills. With a receiver that never
stalls, the port sends the header word and the frame's bytes back to back (28,228 x 4
cycles), and the last word leaves the port about 20 cycles after it is written. A plain
frame takes about 642,400 cycles.

A ring holds 65,536 bits, 1.74 frames. After the last bit of frame *k* the framer
reaches the first word of frame *k* again (1024 - 588) x 64 x 36 = 1,004,544 cycles
later. The last ring read of frame *k* must come before then. A coded frame reads the
rings for the last time at the end of pass 2b, about 242,000 cycles before that point.
This is also the total time for which the receiver can hold ``out_ready`` low during a
frame, beyond what the FIFO absorbs, before the frame is lost. Frames arrive every
37,632 x 36 = 1,354,752 cycles, and each frame is finished before the next one is
complete. The deadline monitor and the marking of a lost frame are described in the
document "Interface", section Deadline errors.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 26

   * - Instance
     - Macro
     - Size (um)
     - Users
   * - ``u_ring0`` to ``u_ring5``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - Framer writes. Correlator, filter or packer reads.
   * - ``u_acf_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - Correlator writes, solver reads.
   * - ``u_coef_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - Solver only, two halves of 128 words for the current and the next coefficient
       vector. The solver alone sets their format.
   * - ``u_table_ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - Port A solver. Port B filter (bank loads, table writes, one table read per
       symbol in pass 2) and packer.
   * - ``u_fifo_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 685.49 x 385.37
     - Port A packer, port B output port.

The macro area is 2.140 mm2. All macros have their signal pins on its bottom edge, on
Metal2, and its supply pins on Metal4.

Each macro sits behind its wrapper (``dst_ring_ram``, ``dst_sp_ram`` or ``dst_tp_ram``),
which registers the read data in a capture register placed at the macro pins, with no
logic before it. A read requested in cycle *t* has its data valid in cycle *t* + 2.
``A_DLY`` and ``B_DLY`` are tied to 1, and the write masks are all ones. The wrapper
switches the macro to its BIST port while MBIST runs and holds ``MEN`` and ``BIST_MEN``
low for one cycle on each side of a change of ``BIST_EN``, as the macro datasheet
requires.

The word formats are below. *A*, *c* and *p* are the lag counts, the quantized
coefficients and the table entries of the document "DST frame format and encoder
numerics", sections Autocorrelation, Quantization and Probability table. *base* is the
ring word that holds bit 0 of the frame. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Memory
     - Word
     - Content
   * - ring *ch*
     - (*base* + *n* / 64) mod 1024
     - bit *n* of channel *ch* in bit *n* mod 64. The next frame's *base* is 588 words
       further on, and the first frame after an enable starts at word 0.
   * - acf RAM
     - 128 x (*ch* mod 2) + *k* - 1
     - *A*\ [*k*] in [15:0], for lags *k* = 1 to ``MAX_ORDER``
   * - table RAM
     - 80 *ch* + *j*, *j* = 0 to 63
     - *c*\ [2\ *j*] in [8:0] and *c*\ [2\ *j* + 1] in [24:16], two's complement. All 64
       words are written, with 0 beyond the filter length.
   * - table RAM
     - 80 *ch* + 64 + *j* / 4, *j* = 0 to 63
     - *p*\ [*j*] in byte *j* mod 4, that is bits [8 (*j* mod 4) + 7 : 8 (*j* mod 4)].
       Entries beyond the table length are 0.

The table RAM uses 480 of its 512 words. The FIFO holds 1,024 words (4 KB). Its write
pointer is kept in the packer and its read pointer in the output port, both on ``clk``.
Where two requests meet on one memory, the outcome is given in the document
"Interface", section Concurrent requests.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Clock
     - Source
     - Period
     - Uncertainty (hold, setup)
   * - ``clk``
     - port ``clk``
     - 9.8419 ns (101.6064 MHz, 36 x 2.8224 MHz)
     - 0.05 ns, 0.30 ns
   * - ``out_clk``
     - generated on port ``out_clk``, ``clk`` divided by 4
     - 39.3676 ns
     - 0.05 ns, 0.30 ns
   * - ``ring_clk``
     - port ``ring_clk``
     - 80 ns (12.5 MHz)
     - 0.05 ns, 0.30 ns
   * - ``tck``
     - port ``tck``
     - 50 ns (20 MHz)
     - 0.05 ns, 0.30 ns

``clk``, ``ring_clk`` and ``tck`` are asynchronous to each other. ``dsd_bclk`` is not a
clock. It is synchronized and edge-detected in the ``clk`` domain. ``out_clk`` is the
output of the divider register in ``dst_out_port`` and is forwarded through an output
pad. The output budget therefore counts from ``out_clk`` at its pin. The registers that
drive ``out_data``, ``out_valid``, ``out_error`` and ``out_clk`` are placed next to the
east pads and have their clock arrivals within 300 ps of their mean. Clock gates are
``dst_clock_gate`` instances around ``sg13g2_slgcp_1`` and take ``scan_en`` on their
test enable.

Clock gates
-----------

Every register group that loads in only part of the frame is clocked through a gate of its
own, 271 gates in all. Where the registers already had a load condition, the gate's enable
is that condition (the OR of all of them, a synchronous clear or start included), and the
registers are written without an enable of their own. A wrong gate enable therefore gives a
wrong register value. Where registers loaded in every cycle while their unit was idle, an
idle-hold enable holds them. Their held value is never read while the enable is low, for
the reasons given below the table. Each enable is launched on ``clk``, and each gate serves
at least eight flops, except the divider's gate in the output port.

The on fractions are the share of core cycles with the enable high, in the input window
(from 20 us to ``process_start_ns``) and the processing window of the chip testbench's
workload run on the RTL (``scripts/gate_activity.py``).

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 11 19 25 19 8 9 9

   * - Unit
     - Gates
     - Registers (flops)
     - Enable
     - Kind
     - On, input
     - On, processing
   * - Framer
     - ``u_shift0_gate`` to ``u_shift5_gate``
     - ``shift0`` to ``shift5`` (64 each)
     - a synchronized DSD bit taken while enabled
     - existing
     - 0.028
     - 0.028
   * - Framer
     - four, one per register
     - ``ring_wr_addr``, ``frame_base``, ``word_count``, ``base`` (10 each)
     - their own loads, ``restart`` included
     - existing
     - 0.000
     - 0.000
   * - Correlator
     - ``lag[k].u_count_gate`` (80)
     - ``lag[k].count`` (16 each)
     - the unload shift, or the lag's agreeing bit, which is its increment
     - existing
     - 0.000
     - 0.149
   * - Correlator
     - eight, one per group
     - ``history`` (80), ``reach`` (80), ``cur`` (64), ``pref`` (64), ``bit_index`` (16), ``fetch_addr``, ``fetch_word`` (10 each), ``slot`` and ``unit_base`` (11)
     - their own loads, ``start`` included
     - existing
     - 0.000
     - 0.000 to 0.298
   * - Solver
     - ``u_datapath_gate``
     - tags, operands, partial products, product, accumulator, update base, table write data (274)
     - ``busy`` or ``start``, and the first four cycles after reset
     - idle-hold
     - 0.000
     - 0.039
   * - Solver
     - twelve, one per register
     - ``energy`` (32), ``k`` (17), ``coef_value`` (21), ``div_low_sum`` (17), ``quotient`` (16), ``hold_i``, ``hold_j`` (19 each), ``quant_low`` (9), ``order``, ``m``, ``idx``, ``order_count`` (8 each)
     - their own loads, the start of a solve included
     - existing
     - 0.000
     - 0.000 to 0.013
   * - Filter
     - ``bank[b].u_gate`` (6), ``ring[b].u_cur_gate``, ``u_pref_gate``, ``u_hist_gate`` (18), ``bin[n].u_gate`` (64)
     - coefficient banks, ring words, histories, bin counters (7,712)
     - their own loads
     - existing (release 1.0)
     - 0.000
     - 0.000 to 0.149
   * - Filter
     - ``u_level1_gate``, ``u_level2_gate``, ``u_sum2_gate``, ``u_predict3_gate``
     - ``level1`` (220), ``level2`` (65), ``sum2``, ``predict3`` (16 each)
     - a valid bit in the stage before or in the stage itself
     - idle-hold
     - 0.000
     - 0.893
   * - Filter
     - ``u_total_sel_gate``, ``u_wrong_sel_gate``
     - ``total_sel``, ``wrong_sel`` (16 each)
     - pass 1 counting, or the table being built
     - idle-hold
     - 0.000
     - 0.303
   * - Filter
     - thirteen, one per register
     - ``tab_wdata``, ``table_word`` (32 each), ``remainder`` (25), ``divisor`` (24), ``bit_index``, ``load_sum`` (16 each), ``fetch_addr``, ``fetch_word``, ``unit_base`` (10 each), ``quotient``, ``tab_addr`` (9 each), ``sym_p``, ``entry`` (8 each)
     - their own loads
     - existing
     - 0.000
     - 0.000 to 0.596
   * - Coder
     - ``entry[j].u_entry_gate`` (32)
     - ``entry[j].fifo_data`` (10 each)
     - a push decoded by the write pointer
     - existing
     - 0.000
     - 0.019
   * - Coder
     - ten, one per register
     - ``p_mult`` (81), ``low`` (28), ``bits`` (20), ``ff_count``, ``out_index``, ``drain_count`` (16 each), ``range`` (12), ``pending``, ``ob_byte0``, ``ob_byte1`` (8 each)
     - their own loads, ``start`` included
     - existing
     - 0.000
     - 0.000 to 0.595
   * - Packer
     - ``u_acc_gate``
     - ``acc`` (48)
     - a command running, or a full word waiting for the FIFO
     - idle-hold
     - 0.000
     - 0.299
   * - Packer
     - four, one per register
     - ``tab_word`` (32), ``remaining`` (19), ``wr_ptr`` (11), ``plain_byte`` (8)
     - their own loads, ``restart`` included
     - existing
     - 0.000
     - 0.000 to 0.013
   * - Output port
     - ``u_byte_gate``
     - ``out_data``, ``out_valid``, ``out_error`` (10)
     - phase 0 of ``out_clk``
     - existing
     - 0.250
     - 0.250
   * - Output port
     - ``u_divider_gate``
     - ``phase``, ``out_clk`` (3)
     - always on
     - balance
     - 1.000
     - 1.000
   * - Output port
     - three, one per register
     - ``word``, ``next_word`` (32 each), ``rd_ptr`` (11)
     - their own loads, ``restart`` included
     - existing
     - 0.000
     - 0.000 to 0.016
   * - MBIST controller
     - ``u_address_gate``
     - ``bist_addr`` (10)
     - a march step
     - existing
     - 0.000
     - 0.000

The idle-hold enables are safe for these reasons:

- In the filter each adder-tree stage has a valid bit (``v1`` to ``v4``) that follows the
  bit taken from the ring. A stage loads while the stage before it holds valid data and in
  the cycle in which its own valid falls, and every reader of a stage's sums is qualified by
  that stage's valid. The selection registers are read only to update a bin while pass 1
  counts (``count_valid``) and by the table divider when ``settle`` is 0, which follows at
  least one loading cycle in the TABLE state.
- In the solver the datapath gate is on from the start of a solve until ``busy`` falls.
  Every solve ends with the quantization steps, which issue no multiply, so when ``busy``
  falls every tag and kind register is NONE and the operand and product registers are 0, the
  values that the ungated pipeline would hold. The accumulator is read only in S_ABS and the
  table write data only with the table write enable, both inside a solve. The four cycles
  after reset load those registers that have no reset before the first solve.
- In the packer the accumulator changes only on an append or a word write, and neither can
  happen while no command runs and no full word waits, so the gate changes no value.

The output port's byte registers and its ``out_clk`` divider launch the coded data and the
forwarded clock. Both sit behind gates of the same cell, placed together, so that the data
and ``out_clk`` see the same gate delay. The divider's gate is always on and serves only
that balance. The 17.7 ns output budget is timed with the gate delay in both paths.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 22 38 40

   * - Crossing
     - Signals
     - Method
   * - pads to ``clk``
     - ``dsd_data[5:0]``, ``dsd_bclk``, ``out_ready``
     - Two-flop synchronizers. A rising-edge detect on the synchronized ``dsd_bclk``
       takes the synchronized data bits.
   * - ``ring_clk`` to ``clk``
     - register request, with its address, write flag and data
     - Four-phase request and acknowledge. The request passes a two-flop synchronizer.
       Address, write flag and data are held stable from before the request rises
       until the acknowledge has been seen.
   * - ``clk`` to ``ring_clk``
     - acknowledge, with the read data
     - Two-flop synchronizer. The read data are held stable while the acknowledge is
       high.
   * - ``tck`` to ``clk``
     - MBIST start
     - A toggle, flipped on the falling edge of ``tck`` in Update-DR, through a two-flop
       synchronizer and a change detect.
   * - ``clk`` to ``tck``
     - MBIST done, fail, running, start refused and the fail map
     - Two-flop synchronizers. The bits are held stable while the TAP reads them. Done
       is set one ``clk`` cycle after the last change of fail and the fail map, so with
       the 5 ns bound a capture that shows done also shows their final values.

All crossing paths and asynchronous inputs are bounded by a maximum delay of 5 ns
without clock latency. Their hold checks are removed because the synchronizers take
care of hold. The other timing exceptions are the multicycle setting from ``clk`` to
``out_clk`` and the ``tdo`` bound, both derived in section Timing budgets, and case
analysis on the mode pins and on the macros' ``BIST_EN`` in the ``mbist`` mode.


Resets
======

Each clock domain has its own reset, and no port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 28 16

   * - Reset
     - Clears
     - Assertion
     - Release
     - Minimum low time
   * - ``rst_n``
     - the core (``clk`` domain)
     - asynchronous
     - through a two-flop reset synchronizer on ``clk``
     - 100 ns
   * - ``ring_rst_n``
     - the serial state of the register ring (``ring_clk`` domain)
     - asynchronous
     - through a two-flop reset synchronizer on ``ring_clk``
     - 240 ns
   * - ``trst_n``
     - the TAP controller and instruction register (``tck`` domain)
     - asynchronous
     - asynchronous, without a synchronizer
     - 10 ns

In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n``
reach the flops straight from their pins. The value at each port during each reset is
listed in the document "Interface", section Resets at the ports.

Core reset
----------

A core reset clears all core registers. Encoding is disabled, the framer stops, the
sequencer returns to idle and the FIFO pointers are cleared. A frame waiting in the FIFO
or in the output port is discarded. This is deliberate, because a core reset is the only
way to drop a frame that the receiver will never take. A running MBIST is aborted and
its status cleared. ``out_valid``, ``out_data`` and ``out_error`` are held low and
``out_clk`` is held high.

The register ring and the TAP keep their state. A register access whose request is
still raised when the core leaves reset is performed then, even if the core had already
performed it before the reset. A write therefore lands after the reset, and a read
returns the value after the reset. The MBIST start toggle on the ``tck`` side is cleared
by ``rst_n`` together with its synchronizer in the core, so a core reset never starts
MBIST, and a start requested while ``rst_n`` is low is lost.

From the assertion of ``rst_n`` until the second ``clk`` edge after its release, DSD bits
are ignored, no byte is launched, ``out_ready`` is ignored and the register file does
not act on a request. MBIST_STATUS reads zero in that time.

A core reset during MBIST or during a functional write can leave a macro word
undefined, because ``BIST_EN`` and the enables fall together. This is harmless, since
every memory is written before it is read after an enable.

Ring reset
----------

A ring reset clears the command shifter, the bit counter and the response, drives
``ring_dout`` low and withdraws a raised request. A command being received is discarded
and a response being sent is cut. The address, write flag and data holding registers
are not reset, so an access cut short by the reset lands whole or not at all. After the
release, the interface raises a new request only once it sees the core's acknowledge
low. The register file and the TAP are not affected. While ``ring_rst_n`` is low, and
until the second ``ring_clk`` edge after its release, ``ring_din`` is ignored.

TAP reset
---------

A TAP reset puts the controller in Test-Logic-Reset, loads IDCODE into the instruction
register and turns the ``tdo`` driver off. The core and the MBIST start toggle are not
affected, and a running MBIST continues. The status synchronizers on ``tck`` are cleared
and follow the core's status again two ``tck`` edges after the release, before any
Capture-DR can be reached. Because ``trst_n`` is released without a synchronizer, the
first ``tck`` edge after the release counts (IEEE 1149.1 allows this). The tester holds
``tms`` high, or ``tck`` stopped, while it releases ``trst_n``, so the controller stays
in Test-Logic-Reset whatever the timing of the release.

Minimum reset lengths
---------------------

Each reset clears its flops directly. Its length is set by what does not clear at once.
All three pass through ``sg13g2_IOPadIn``, whose fall delay exceeds its rise delay by up
to 2.3 ns (section Timing budgets), so a low pulse is that much shorter inside the pad
than outside.

``rst_n`` must also outlast a macro cycle and a clock-gate latch that were open when it
was asserted, which close at the next ``clk`` edge. With the pad and the spread of the
reset net this comes to about 9.8 + 2.3 + 5 = 17 ns. The minimum is 100 ns, ten ``clk``
periods.

``ring_rst_n`` withdraws the request. The core sees it low and drops its acknowledge
within four ``clk`` cycles (about 40 ns). A new request cannot be raised before the
interface has received a 41-bit command after the release, so the handshake is idle at
both ends before it is used again. The logic needs less than 40 ns. The minimum is
240 ns, three ``ring_clk`` periods, which keeps a sixfold margin over the core's 40 ns
and makes the reset span at least two rising ``ring_clk`` edges.

``trst_n`` has nothing to clear beyond the TAP's own flops and the status synchronizers,
which it clears asynchronously. The pad, the spread of the ``trst_n`` net and the flops'
minimum reset pulse width add up to less than 10 ns, which is the minimum. Five rising
``tck`` edges with ``tms`` high reach Test-Logic-Reset from any state without ``trst_n``.

The reset tests apply each reset at its minimum length, alone and together with the
others, from a random state and in each cycle of a transfer between clocks.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - MBIST
     - Clocks
   * - ``func``
     - 0
     - 0
     - idle
     - functional periods
   * - ``shift``
     - 1
     - 1
     - idle
     - ``clk``, ``ring_clk`` and ``tck`` at 40 ns (25 MHz) from the tester, ``out_clk``
       stopped
   * - ``capture``
     - 1
     - 0
     - idle
     - functional periods
   * - ``mbist``
     - 0
     - 0
     - running, ``BIST_EN`` set on all macros
     - functional periods

The tester holds all three resets inactive through scan load and capture. Sign-off
closes setup and hold in all four modes at the slow corner (1.08 V, 125 C) and hold also at
the fast corner. In ``shift`` the functional outputs are not timed, because the tester
masks them.


Timing budgets
==============

Pad delays
----------

The pad delays below are interpolated from the kit's Liberty for ``sg13g2_io``. The
slow corner (1.08 V core, 3.0 V I/O, 125 C) sets the setup budgets, and the fast corner
(1.32 V, 3.6 V, -40 C) the hold margins. Outputs drive the 10 pF board load from a core
transition of 0.17 ns, except ``tdo``. Its three-state pad is characterized to 10 pF in
all, its own 0.25 pF included, so the test board must keep the ``tdo`` line at 9.5 pF.
The three-state rows below are for 10 pF at the pad. Inputs drive 48 fF on ``p2c``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 14 14

   * - Cell
     - Arc
     - Condition
     - Rise (ns)
     - Fall (ns)
   * - ``sg13g2_IOPadOut16mA``
     - ``c2p`` to ``pad``
     - slow, 10 pF
     - 4.29
     - 4.05
   * - ``sg13g2_IOPadOut16mA``
     - ``c2p`` to ``pad``
     - fast, 10 pF
     - 1.87
     - 1.51
   * - ``sg13g2_IOPadTriOut16mA``
     - ``c2p`` to ``pad``
     - slow, 10 pF
     - 4.39
     - 4.24
   * - ``sg13g2_IOPadTriOut16mA``
     - ``c2p_en`` to ``pad`` (enable)
     - slow, 10 pF
     - 4.40
     - 4.12
   * - ``sg13g2_IOPadIn``
     - ``pad`` to ``p2c``
     - slow, 0.12 ns at the pad
     - 0.16
     - 0.72
   * - ``sg13g2_IOPadIn``
     - ``pad`` to ``p2c``
     - slow, 3.5 ns at the pad
     - 0.16
     - 2.43

The input pad's fall delay grows with the transition at the pad. The budgets below take
the worst case, 2.43 ns at the pad's limit of 3.5 ns. The 10 pF load lies within the
output pads' delay tables (up to 15 pF for ``sg13g2_IOPadOut16mA``), and ``tdo``'s
9.5 pF with its pad's 0.25 pF is exactly the 10 pF of the ``sg13g2_IOPadTriOut16mA``
tables. Both lie above the 2.1 pF ``max_capacitance`` of their ``pad``
pins. Sign-off therefore holds those pins to their tables' range.

SRAM read path
--------------

The SRAM read paths are the tightest single-cycle paths. ``A_DOUT`` is valid 7.27 ns
(1024x64) to 7.41 ns (2P 1024x32) after the macro clock at the slow corner. With the
setup uncertainty and a 5% late derate on the slowest macro, 9.8419 - 0.30 - 1.05 x
7.41 = 1.76 ns remain for clock skew, the wire to the capture register and its setup.
The capture registers are therefore placed at the macro pins with no logic before it.

Output port
-----------

A byte is launched on the ``clk`` edge one cycle after the edge that raises ``out_clk``
and is held for four cycles. The receiver samples it on the next rising edge of
``out_clk``, three ``clk`` periods after the launch, and requires it 17.7 ns before that
edge at the pins. The data and ``out_clk`` leave through the same pad cell into the same
load, so the two pad delays cancel except for the difference between rise and fall.

For setup at the slow corner, ``out_clk`` rises at its pin at *T* + 4.29 ns, where *T*
counts the clock latency and clock-to-output of the divider register. A byte rising at
the same register delay arrives at its pin at *T* + 9.84 + 4.29 ns, and the next
rising ``out_clk`` at the pin is at *T* + 39.37 + 4.29 ns. The setup slack at the
receiver is therefore 39.37 - 9.84 - 17.7 = 11.8 ns before uncertainty, derates and
skew. The setup uncertainty (0.30 ns), the 5% derates on the roughly 5 ns from the last
common clock buffer to each pin (0.5 ns) and the skew between the port registers
(0.3 ns) leave about 10.7 ns.

For hold at the fast corner, the next byte is launched one ``clk`` period after the
receiving edge, so the hold slack is 9.84 ns less the hold uncertainty (0.05 ns), the
pad's rise-to-fall difference (1.87 - 1.51 = 0.36 ns), the derates (0.25 ns) and the
register skew (0.3 ns), about 8.9 ns.

Static timing sees a ``clk`` launch in every cycle. The path from ``clk`` to ``out_clk``
therefore carries a multicycle setting of three ``clk`` periods for setup, with hold
checked against the launch that follows the receiving edge. This is true only if the
outputs change in phase 1 alone, and the testbench asserts that launch phase.

Register ring
-------------

``ring_din`` reaches its pin at most 32 ns after the rising edge of ``ring_clk``, which
leaves 80 - 32 - 0.30 = 47.7 ns for the input pad (2.43 ns), the wire and the setup of
the first flop. ``ring_dout`` must reach its pin 32 ns before the next rising edge, which
leaves the same 47.7 ns for the clock latency, the clock-to-output, the wire and the
output pad (4.29 ns).

JTAG
----

``tms`` and ``tdi`` reach their pins at most 25 ns after the rising edge of ``tck``, which
leaves 50 - 25 - 0.30 = 24.7 ns for the input pad, the wire and the setup.

``tdo`` is launched on the falling edge of ``tck``, as IEEE 1149.1 requires, and its 25 ns
output delay is taken against that falling edge. That constraint alone lets ``tdo``
reach its pin as late as the next rising edge, on which the tester samples. ``tdo`` is
therefore also bounded to 15 ns from the falling edge of ``tck`` at its pad to ``tdo`` at
its pad. With ``tck`` at 50% duty the falling edge comes 25 ns after the rising one, so
``tdo`` is valid 40 ns into the period and the tester has 10 ns before its sampling
edge.

The path takes the input pad's fall delay (2.43 ns at most), the ``tck`` tree (about
1 ns), the clock-to-output of the falling-edge flop (about 0.5 ns), the wire (about
0.5 ns) and ``sg13g2_IOPadTriOut16mA`` (4.40 ns), about 8.8 ns in all. This estimate
leaves about 6 ns of the 15 ns bound.

Scan shift
----------

In ``shift`` the scan pins have a budget of 16 ns of the 40 ns period against the clock
of their chain. ``scan_in`` leaves 40 - 16 - 0.30 = 23.7 ns for the input pad, the wire
and the setup, and ``scan_out`` the same for the clock latency, the clock-to-output, the
wire and the output pad. Setup is easy. Hold at the fast corner is not, because the
clock insertion delay from the pad exceeds the input pad's delay, and the chains that
cross domains need their lockup latches.

Asynchronous inputs
-------------------

``dsd_data[5:0]``, ``dsd_bclk`` and ``out_ready`` are bounded to 5 ns from the pad to
the first flop. The input pad takes up to 2.43 ns, which leaves about 2.5 ns for the
wire and the setup of the synchronizer's first flop. The first flops are therefore
placed next to their pads. The bound keeps the skew between the DSD lines and the bit
clock small, which the input timing in the document "Interface", section DSD input,
relies on.


Floorplan
=========

Core and die
------------

The core is square. Utilization is the area of standard cells and macros over the core
area less the keep-out, and is fixed at 54%. The core area is therefore (cell area +
macro area) / 0.54 + 0.0625 mm2. At about 0.84 mm2 of cells and 2.140 mm2 of macros this
is 5.58 mm2, 2.36 mm on a side. The pad ring adds 360 um on each side (70 um seal-ring
offset, 70 um bond pad, 180 um I/O cell and 40 um for the core ring), which makes the
die about 3.08 mm on a side.

The final outline is fixed at RTL freeze. ``scripts/outline.py`` computes it from the
cell area of the synthesized netlist, with every flop counted as its scan twin and the
synthesis buffers left out because the floorplan removes them, and the outline is then
held for the rest of the flow.

RTL freeze
----------

The RTL is frozen at ``MAX_ORDER`` 80. The synthesized netlist holds 62,254 cells
without its 57,245 synthesis buffers, of which 13,261 flops are counted as scan flops,
for 1.283 mm2 of cells beside 2.140 mm2 of macros. At 54% this gives a core of
2530.56 x 2532.60 um, whose width is a whole number of 0.48 um sites and whose height a
whole number of 3.78 um rows. The die is square, 3258.36 x 3258.36 um (10.617 mm2). Its
side is set by the core height and the least vertical offset of the pad ring
(362.88 um), and the core is centred across the die on the site grid, which places it
from (363.84, 362.88) to (2894.40, 2895.48). The outline exceeds the planned 2.36 mm core because the cells
exceed the planned 0.84 mm2. From the freeze on, a change of the RTL needs a reason from
a report, a review finding or a failing test, named in its commit.

Macro placement
---------------

No macro is rotated. The macros have vertical Metal4 supply stripes, and only in R0 or
MX do the horizontal Metal5 straps of the grid cross them. The macros stand in three
rows (south, middle and north), with their pin edges facing two logic bands and a
central column. The coordinates are for a 2.36 mm core, with the origin at its
south-west corner, and move with the final outline.

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - ``u_ring0``, ``u_ring1``
     - south row, (0, 0) and (824, 0)
     - MX
     - north, into the lower band
   * - ``u_fifo_ram``
     - south row, east end, (1675, 0)
     - MX
     - north, towards the output pads
   * - ``u_ring4``
     - middle row, west, (0, 1000)
     - R0
     - south, into the lower band
   * - ``u_ring5``
     - middle row, west, back to back above ``u_ring4``, (0, 1356)
     - MX
     - north, into the upper band
   * - ``u_table_ram``
     - middle row, east, (1675, 1116)
     - R0
     - south, towards the coder and the FIFO
   * - ``u_acf_ram``
     - east, above the table RAM, (1764, 1356)
     - MX
     - north, into the Levinson logic
   * - ``u_coef_ram``
     - east, (1764, 1800)
     - R0
     - south, into the Levinson logic
   * - ``u_ring2``, ``u_ring3``
     - north row, (0, 2024) and (824, 2024)
     - R0
     - south, into the upper band and the central column

Each pin edge keeps at least 100 um of clear logic area in front of it, and no pin edge
faces the side of another macro.

Logic regions
-------------

The lower band (y 385 to 1000) holds the DSD synchronizers at the west edge, the
framer's per-channel packers, and the TAP, register ring and MBIST controller near the
south pads. The central column (x 824 to 1635) holds the correlator and the filter
between all six rings. The Levinson logic lies between ``u_acf_ram`` and
``u_coef_ram``, next to the table RAM. The coder, the packer and the output port lie
between the table RAM, the FIFO and the east pads. The west pads enter through the bands
at y 385 to 1000 and y 1692 to 2024, and the south pads through the gaps between the
south-row macros.

Keep-out
--------

A 250 x 250 um square at the core's north-east corner holds the test group's
ring-oscillator process monitor. It sits where it sat on earlier parts, so that
wafer-sort correlation carries over. It has no rows, cells or wires below TopMetal1.
To keep fill out of it as well, the kit's no-fill layers (``Activ.nofill``,
``GatPoly.nofill`` and ``Metal1.nofill`` to ``Metal5.nofill``, datatype 23) are drawn over
the square, and the final filled GDS is checked for fill inside it.

Layers
------

Signals are routed on Metal1 to Metal5. The power grid uses TopMetal1 and TopMetal2,
with Metal5 over the macros. The chip's signal ports are its bond pads on TopMetal2, so
the rule is held on signal wires: their length on TopMetal1 and on TopMetal2 must be 0.


Power grid
==========

The grid has Metal1 rails along the rows, TopMetal1 and TopMetal2 straps, and a core
ring on both layers fed from six core VDD and six core VSS pads, at least one of each on
every side. Metal5 straps cross each macro's Metal4 supply pins and join TopMetal1. On
each layer the ring is a 10 um VDD line and a 10 um VSS line 5 um apart, which is the
kit's spacing beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(rule TM2.bR).

The static IR drop on each rail must stay within 2% of the supply (24 mV at 1.2 V) at
1.25 times the worst of three powers: the functional peak, scan shift and all-macro
MBIST. The chip is one level, and the whole budget belongs to ``dst_chip``. Sign-off
measures the functional workload, with its power windowed on the processing phase,
against 1.6% (2% / 1.25). That bar is necessary but not sufficient. All-macro MBIST
draws about 80 mW in the macros alone at the typical corner (an estimate from the kit's
read and write energies), about twice the functional peak, and its current sits in the
macros rather than in the central logic. The project's own IR script therefore runs
static IR on the activity of the MBIST run, a shift run and the functional peak, each at
1.25 times its power, and holds each rail to 2%.

The core ring and the pad connections are sized from the MBIST current, about 120 mA at
1.25 times, which is 20 mA for each VDD pad.

Workload power is measured in two windows of the chip testbench's workload run, both at
the typical corner. The processing window runs from the first frame's last bit
(``process_start_ns``) to the last FIFO word of that frame (``process_end_ns``), and is the
one that sign-off's power and IR checks use. The input window runs from 20 us, by which
the bench has released the resets and enabled the encoder, to ``process_start_ns``. Only
the framer works in it. In continuous recording a frame takes 1,354,752 core cycles
(37,632 bits at 36 cycles each), in which the processing units are busy for 758,881
(``frame_cycles``) and idle for 595,871. Continuous-operation power is therefore

   P = (758,881 x P(processing) + 595,871 x P(input)) / 1,354,752,

about 0.56 of the processing-phase power and 0.44 of the input-phase power.


Test
====

Scan
----

The floorplan step replaces all flops with scan flops before the power grid is built,
except the first stages of the synchronizers and the three falling-edge flops, which
launch ``tdo`` and its enable and hold the MBIST start toggle. A falling-edge flop behind a rising-edge one would only copy its
neighbour's bit. After global placement the flow stitches eight chains ordered by
placement, with lengths within one flop of each other. A lockup latch
(``sg13g2_dllrq_1``) is placed at each change of clock domain along a chain. Each chain
reaches its ``scan_out`` pad through an AND gate with ``test_mode``, so the pad stays low
outside test mode, as in the RTL. The scan-data nets must stay under 8% of the routed
wirelength, counted as the wire that exists only to carry scan data: the nets between a
flop and the next scan input or lockup latch that carry nothing else, and on a net shared
with functional loads the part that only reaches the scan pins. Hold buffers must stay
under 8% of the cell area. ``make check-scan`` writes the chain and pin map for the test
group from the final database (``dst_chip_scan_map.json`` among the hand-off views) and
shifts a pattern through every chain of the final netlist.

MBIST
-----

MBIST runs March C- (10 operations per address) on all ten macros at once through their
BIST ports. The address counter runs over 1,024 addresses, and a macro takes part only
while the address is below its depth. A two-port macro is tested on port A and then
again on port B, while the single-port macros idle. One run therefore takes 2 x 10 x
1,024 = 20,480 cycles and a few guard cycles, under 21,000, against the requirement of
50,000. The testbench reports it as ``mbist_cycles``.

The TAP starts MBIST and reads its status. The instructions, the status register and
the conditions under which a start is accepted are given in the document "Interface",
section Test access port. There is no boundary scan, because the tester contacts every
pad.

A fault testbench shows that MBIST finds a fault and names its macro. It is the chip
testbench with a fault module bound into the kit's behavioural model of every macro.
When placed, a fault replaces the data output of one macro port with what a faulty array
would read. The macro is chosen by its wrapper instance name, which the flattened
netlists keep, and each fault must land on exactly one port or the run fails. A shortened
run polls ``MBIST_STATUS`` until fail is set, checks it and ends with a core reset.

.. list-table::
   :header-rows: 1

   * - Macro
     - Fault
     - Run
     - ``MBIST_STATUS``
   * - ``u_ring2``
     - port A bit 37 stuck at 1
     - shortened
     - 0x0046
   * - ``u_acf_ram``
     - bit 44 stuck at 0
     - shortened
     - 0x0406
   * - ``u_acf_ram``
     - a rising write of bit 29 of word 3 sets bit 29 of word 40
     - shortened
     - 0x0406
   * - ``u_fifo_ram``
     - port A bit 20 stuck at 1
     - shortened
     - 0x2006
   * - ``u_fifo_ram``
     - port A, words 12 and 44 share one word
     - shortened
     - 0x2006
   * - ``u_table_ram``
     - port B bit 3 stuck at 0, and ``u_ring0`` bit 58 stuck at 1 during the port B pass
     - complete
     - 0x1003
   * - none
     -
     - complete
     - 0x0001

The ``u_ring0`` fault shows that the single-port macros sit out the port B pass. The
fault-free run follows the failed one, so its start is also shown to clear fail and the
fail map.

Sign-off runs the fault testbench on the RTL. The project's own ``make check-mbist-faults``
runs it on the final netlist in Verilator, from four register start states. There the
kit's flop, latch and multiplexer primitives are replaced by models that assign in the
nonblocking region, because Verilator leaves the delayed reset input of a ``$recrem``
check undriven, which holds every flop with a reset at its start value, and a flop
without delay takes its neighbour's new value behind a deeper clock branch.


Sign-off
========

There is one sign-off level, ``dst_chip``. ``signoff run`` covers the four modes at the
slow and fast corners. The project's own scripts cover scan shift through all chains,
the four-state reset check, utilization, chain balance, scan wirelength, hold-buffer
area, the keep-out, pin sides and the IR drop in each mode. The review of this
specification and the checks that cover each finding are listed in the document
"Design review".
