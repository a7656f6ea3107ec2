=========
Interface
=========

Inesite-DST takes six DSD lines and their bit clock on the west side and sends coded
frames on an 8-bit port with a forwarded clock on the east side. A serial register
ring on the south side enables the encoder and reads its status, and a JTAG port beside
it starts and reads the memory test. The north side carries the scan pins. Each signal
pad is a 3.3 V CMOS pad of the kit's ``sg13g2_io`` library. The design, its clocks and
the derivation of the budgets below are given in the document "Inesite-DST
specification".


Ports
=====

The budget of an input is the latest arrival at its pin after the edge of its clock, and
that of an output the time that the outside needs before the next edge of its clock.
``clk``, ``ring_clk`` and ``tck`` are asynchronous to each other.

West side
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 18 28

   * - Port
     - Direction
     - Pad cell
     - Clock
     - Budget
   * - ``dsd_data[5:0]``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop
   * - ``dsd_bclk``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - ``clk``, 9.8419 ns
     -
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop

East side
---------

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 18 28

   * - Port
     - Direction
     - Pad cell
     - Clock
     - Budget
   * - ``out_data[7:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - 17.7 ns before rising ``out_clk`` at its pin
   * - ``out_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - 17.7 ns before rising ``out_clk`` at its pin
   * - ``out_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``clk`` / 4, 39.3676 ns
     - forwarded clock
   * - ``out_ready``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop
   * - ``out_error``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - 17.7 ns before rising ``out_clk`` at its pin

South side
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 18 28

   * - Port
     - Direction
     - Pad cell
     - Clock
     - Budget
   * - ``ring_clk``
     - in
     - ``sg13g2_IOPadIn``
     - ``ring_clk``, 80 ns
     -
   * - ``ring_rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop
   * - ``ring_din``
     - in
     - ``sg13g2_IOPadIn``
     - ``ring_clk`` rising
     - 32 ns
   * - ``ring_dout``
     - out
     - ``sg13g2_IOPadOut16mA``
     - ``ring_clk`` rising
     - 32 ns
   * - ``tck``
     - in
     - ``sg13g2_IOPadIn``
     - ``tck``, 50 ns
     -
   * - ``tms``
     - in
     - ``sg13g2_IOPadIn``
     - ``tck`` rising
     - 25 ns
   * - ``tdi``
     - in
     - ``sg13g2_IOPadIn``
     - ``tck`` rising
     - 25 ns
   * - ``tdo``
     - out, three-state
     - ``sg13g2_IOPadTriOut16mA``
     - ``tck`` falling
     - 25 ns against falling ``tck``, and at most 15 ns from falling ``tck`` at its
       pad to ``tdo`` at its pad
   * - ``trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - asynchronous
     - 5 ns pad to first flop

North side
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 18 28

   * - Port
     - Direction
     - Pad cell
     - Clock
     - Budget
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - static
     - constant in each mode
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - static
     - constant in each mode
   * - ``scan_in[7:0]``
     - in
     - ``sg13g2_IOPadIn``
     - chain clock, rising
     - 16 ns in ``shift``
   * - ``scan_out[7:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - chain clock, rising
     - 16 ns in ``shift``

The board drives every input with the strength of ``sg13g2_buf_4`` and loads every
output except ``tdo`` with 10 pF. The test board must keep the ``tdo`` line at 9.5 pF,
because ``tdo`` leaves through a three-state pad and every three-state pad of the kit is
characterized to 10 pF in all, its own 0.25 pF included. The supply pads and the pad
order are given in the document "Integration notes", section Pad ring.


DSD input
=========

Each ``dsd_data[ch]`` carries channel *ch*. The source changes the data on the falling
edge of ``dsd_bclk``, and the chip takes one bit of every channel at each rising edge.
Inside, ``dsd_bclk`` and each data line pass through two-flop synchronizers on ``clk``,
and a rising-edge detect on the synchronized bit clock takes the synchronized data bits
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - Nominal bit period
     - 36 ``clk`` cycles (2.8224 MHz)
   * - Shortest bit period
     - 8 ``clk`` cycles (78.7 ns)
   * - Shortest high time and low time of ``dsd_bclk``
     - 4 ``clk`` cycles (39.4 ns) each
   * - ``dsd_data`` stable before the rising edge of ``dsd_bclk``, at the pins
     - 5 ns
   * - ``dsd_data`` stable after the rising edge of ``dsd_bclk``, at the pins
     - 15 ns

The setup and hold figures follow from the 5 ns bound from each pad to its first flop,
which lets the data and the bit clock be sampled up to 5 ns apart, and from the bit
clock's synchronizer, which may take its edge one ``clk`` cycle late. A source that
changes the data on the falling edge meets them whenever both phases of ``dsd_bclk``
last at least four cycles.

Bits are taken only while encoding is enabled. After an accepted enable, the first bit
taken, at the first rising edge of ``dsd_bclk`` detected after the enable, is bit 0 of
frame 0, and frames of 37,632 bits follow back to back. Clearing the enable stops the
framer at once and discards the partial frame, and a frame that was already complete is
still coded and sent.


Output stream
=============

Each frame leaves the port as one header word, then the frame bytes, then zero bytes up
to a whole 32-bit word. Words leave most significant byte first, so a frame of *len*
bytes takes 4 + *len* + (4 - *len* mod 4) mod 4 bytes on the port.

.. list-table:: Header word
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Content
   * - [31:24]
     - mark
     - 0xA5
   * - [23:18]
     - reserved
     - 0
   * - [17]
     - bad
     - 1 if the frame was lost to a deadline error before its header was written
   * - [16]
     - plain
     - 1 for a plain DSD frame, 0 for a coded frame
   * - [15:0]
     - length
     - frame length in bytes, without the header word and the padding

The frame bytes are a coded DST frame or a plain frame, as given in the document "DST
frame format and encoder numerics", sections Coded frame and Plain frame and the choice.
The first byte with ``out_valid`` high after a reset or an enable is the mark of a
header word. The receiver finds each later header from the length and the padding, and
a byte other than 0xA5 where a header is due means that it has lost the framing.

Port timing
-----------

The port runs on a 2-bit phase counter in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Phase
     - ``out_clk``
     - Event
   * - 0
     - 1
     - ``out_clk`` rises at the start of the phase. The receiver samples the byte.
   * - 1
     - 1
     - ``out_data``, ``out_valid`` and ``out_error`` change at the start of the phase.
   * - 2
     - 0
     - ``out_clk`` falls at the start of the phase.
   * - 3
     - 0
     -

The outputs change only at the start of phase 1 and hold for four ``clk`` cycles, so
the receiver samples each byte on the first rising edge of ``out_clk`` after its
launch, three ``clk`` cycles later. ``out_valid`` high marks a byte, and ``out_data`` is
0 whenever ``out_valid`` is low.

``out_ready`` is asynchronous and passes a two-flop synchronizer on ``clk``. A byte is
launched in phase 1 only if one is available and the synchronized ``out_ready`` is high.
After the receiver drives ``out_ready`` low, it must still take up to two bytes, the one
on the port and at most one more, which is launched within four ``clk`` cycles of the fall
at the pin. After it drives ``out_ready`` high again, the next
byte is launched within two ``out_clk`` periods.

Deadline errors
---------------

A frame is open from the cycle in which the framer writes its last word until the last
ring read for it. Two events are deadline errors:

* the framer writes the first word of a frame that is still open, which overwrites it,
  or
* a frame completes while another complete frame is already waiting for the sequencer.
  The new frame is dropped and does not appear in the stream.

A dropped frame is not open, so its later overwrite is not a second deadline error.

A deadline error sets STATUS.deadline_error and adds one to ERROR_COUNT, which holds at
0xFFFFFF once it reaches it. ``out_error``
follows STATUS.deadline_error from the next phase 1, so it stays high until a core reset
or a write of 1 to that bit. If the error hits a frame before its header word is written, the
frame is replaced by a header word with bad set, plain clear and length 0, with no
bytes. If it hits later, the frame is still sent with exactly the length that its header
announced, cut or filled with zeros, and only ``out_error`` shows the loss. Its bytes after
the error are undefined, because the coder goes on over whatever the rings then hold, and
the frame can even come out intact.

``out_error`` marks no frame. After it rises, the damaged frame, if any, is the last one
whose header word was written before the rise, and it may still be in the FIFO. A frame
lost before its header carries bad, and a dropped frame is absent. A write of 1 to
STATUS.deadline_error before the damaged frame has left the port ends ``out_error`` early.


Registers
=========

The registers are 32 bits wide, lie in the ``clk`` domain and are reached over the
register ring with a 7-bit address. Other addresses read 0 and ignore writes, and bits
not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x0D570103
     - chip identification; [7:0] is the revision, 0x03 for revision 4
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] enable
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x00000008
     - [0] deadline_error (W1C), [1] enable_refused (W1C), [2] busy, [3] fifo_empty,
       [4] mbist_active
   * - 0x03
     - FRAME_COUNT
     - RO
     - 0
     - [23:0] header words written since the last accepted enable; wraps from 0xFFFFFF
       to 0 (2^24 frames take 62 hours at 75 frames a second)
   * - 0x04
     - ERROR_COUNT
     - RO
     - 0
     - [23:0] deadline errors since the last accepted enable; saturates: it holds at
       0xFFFFFF and does not wrap
   * - 0x05
     - FRAME_CYCLES
     - RO
     - 0
     - [23:0] ``frame_cycles`` of the last frame; saturates at 0xFFFFFF
   * - 0x06
     - MAX_FRAME_CYCLES
     - RO
     - 0
     - [23:0] the largest ``frame_cycles`` since the last accepted enable; saturates at
       0xFFFFFF
   * - 0x08 to 0x0D
     - ORDER0 to ORDER5
     - RO
     - 0
     - [7:0] filter order and [14:8] table length of channel 0 to 5 in the last frame
       analysed, plain frames included
   * - 0x10
     - SCRATCH
     - RW
     - 0
     - [31:0] free for the host

``frame_cycles`` counts from the cycle in which the framer writes a frame's last word to
the cycle in which the frame's last FIFO word is written. STATUS.busy is high while the
sequencer is processing a frame, STATUS.fifo_empty while the FIFO holds no word, and
STATUS.mbist_active while MBIST runs. Writing 1 to a W1C bit clears it, and writing 0
leaves it. An ORDER register's order changes when the channel's recursion ends and its
table length when the channel's table is built, so the two fields belong to one frame
only from the end of that frame's analysis until the next frame's analysis starts.

Enable
------

A write of 1 to CONTROL.enable while it is 0 is accepted only if the sequencer is idle,
the FIFO is empty, the output port is idle and MBIST is not active. Otherwise enable stays 0 and STATUS.enable_refused is set.
An accepted enable clears the FIFO pointers, restarts the framer at ring word 0 and
clears FRAME_COUNT, ERROR_COUNT, FRAME_CYCLES and MAX_FRAME_CYCLES, ERROR_COUNT also when it
is saturated; a deadline error in the cycle of the accepted enable leaves ERROR_COUNT at 0.
A core reset clears them too. A write of 1 while
enable is already 1 has no effect. A write of 0 disables encoding as described in
section DSD input.


Register ring
=============

The ring port is a serial link on ``ring_clk``. The chip samples ``ring_din`` and
launches ``ring_dout`` on the rising edge, and both lines are 0 while idle.

.. list-table:: Command on ``ring_din``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 1
     - start
     - 1
   * - 1
     - rw
     - 1 for a write, 0 for a read
   * - 7
     - address
     - most significant bit first
   * - 32
     - data
     - most significant bit first, sent for reads as well and then ignored

.. list-table:: Response on ``ring_dout``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 1
     - start
     - 1
   * - 32
     - data
     - most significant bit first. A read returns the register, and a write returns the
       data of the command.

After the command's last bit, the interface passes the access to the register file with
a four-phase request and acknowledge, and the register file acts on it once. While the
core is out of reset, the response's start bit is launched at most eight rising
``ring_clk`` edges after the edge that samples the command's last bit. ``ring_dout``
returns to 0 after the last data bit. The interface looks for a start bit again only
after that. A command must not start before the response has ended. Its bits up to the
end of the response are ignored, and a 1 sampled after that starts a new command. The
host keeps ``ring_din`` at 0 until it has sampled the 0 that follows the response.


Test access port
================

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that captures
0b0101. Data registers shift least significant bit first. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck``. ``tdo`` changes after the falling edge and is
driven only in Shift-DR and Shift-IR. Its enable is registered on the falling edge too,
so the driver turns on at the falling edge after the controller enters a shift state and
off at the falling edge after it leaves. Outside those states ``tdo`` is high impedance.
The tester strobes ``tdo`` on the rising edge of ``tck``, and ``tdo`` is valid at the
pad 15 ns after the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Instruction
     - Code
     - DR bits
     - Data register
   * - IDCODE
     - 0b0001
     - 32
     - 0x4D570001: version 4, part number 0xD570, manufacturer field 0. Selected in
       Test-Logic-Reset.
   * - BYPASS
     - 0b1111 and every unused code
     - 1
     - captures 0
   * - MBIST_CTRL
     - 0b1000
     - 1
     - captures 0. Update-DR with 1 requests an MBIST start at the falling edge of
       ``tck`` in Update-DR, so ``tck`` may stop low there.
   * - MBIST_STATUS
     - 0b1001
     - 16
     - captures the MBIST status (table below)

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
     - fail per macro, held like done: ``u_ring0`` to ``u_ring5`` in [9:4], ``u_acf_ram``
       in [10], ``u_coef_ram`` in [11], ``u_table_ram`` in [12], ``u_fifo_ram`` in [13]
   * - [15:14]
     - 0

The start request crosses into the core as a toggle. A start is accepted only if
CONTROL.enable is 0, the sequencer is idle, the FIFO is empty and the output port is
idle. A refused start, including one requested while MBIST runs, sets start_refused. The
status bits pass two-flop synchronizers on ``tck`` and are held stable while the TAP
reads them, so a Capture-DR at least two ``tck`` cycles after a change sees it. Done is
set one ``clk`` cycle after fail and the fail map take their final values, so a capture
that shows done also shows them. After
MBIST, the encoder is started again only through a new enable.

To run MBIST, the tester loads MBIST_CTRL, shifts in a 1 and passes Update-DR. It then
loads MBIST_STATUS and repeats Capture-DR and Shift-DR until done is set, and reads fail
and the fail map. If start_refused is set instead, the encoder was enabled or still held
data.


Test pins
=========

``test_mode`` is tied low on the board. In ``shift`` both ``test_mode`` and ``scan_en``
are high, and in ``capture`` ``test_mode`` is high and ``scan_en`` low. The tester
changes them only while the clocks are stopped and holds ``rst_n``, ``ring_rst_n`` and
``trst_n`` high in both modes. ``scan_in`` is sampled, and ``scan_out`` launched, on the
rising edge of the clock of the first and the last flop of each chain. The chain and pin
map of the scan stage gives the order, the length and the clocks of the eight chains.


Resets at the ports
===================

Each reset drives or ignores only the ports of its own domain. A core reset also delays
a register access and loses an MBIST start request, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - ``rst_n`` low
     - ``ring_rst_n`` low
     - ``trst_n`` low
   * - ``dsd_data``, ``dsd_bclk``
     - ignored
     - no effect
     - no effect
   * - ``out_data``, ``out_valid``, ``out_error``
     - 0
     - no effect
     - no effect
   * - ``out_clk``
     - 1
     - no effect
     - no effect
   * - ``out_ready``
     - ignored
     - no effect
     - no effect
   * - ``ring_din``
     - A command is still received. Its access waits for the end of the core reset.
     - ignored
     - no effect
   * - ``ring_dout``
     - The response waits for the end of the core reset.
     - 0
     - no effect
   * - ``tms``, ``tdi``
     - The TAP works. A start request is lost and MBIST_STATUS reads 0.
     - no effect
     - ignored, the controller stays in Test-Logic-Reset
   * - ``tdo``
     - no effect
     - no effect
     - high impedance

Each port also stays as in the table until its logic has left reset. After the release
of ``rst_n`` or ``ring_rst_n`` that takes two rising edges of the domain's clock, and a
port can first change at the third. The register file acts on a request from the first
``clk`` cycle after its logic has left reset. The ring
interface recognizes a start bit from the third rising ``ring_clk`` edge after the
release. The TAP acts on the first rising ``tck`` edge after the release of ``trst_n``.
The minimum length of each reset and its effect inside the chip are given in the
document "Inesite-DST specification", section Resets.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A W1C write and a hardware set of the same STATUS bit in one cycle
     - The set wins and the bit stays set.
   * - A register read and a hardware update of the same register in one cycle
     - The read returns the value before the update.
   * - A framer write and a read on the same ring in one cycle
     - The write wins. The read is retried in the next cycle, and the reader's one-word
       buffer keeps its bit stream going, so no bit slot is lost.
   * - Two readers on one ring
     - Never. The sequencer gives each ring to one reader at a time (the correlator on
       channel *s* and the filter on channel *s* - 2 in step *s*, then pass 2 and the
       packer one after the other).
   * - A correlator write and a solver read on the acf RAM in one cycle
     - The write wins and the read waits. They address different slots.
   * - Table RAM port A (solver) and port B (filter)
     - Never the same word. The solver writes channel *c*'s region while the filter
       reads channel *c* - 1's. In pass 2 the solver is idle.
   * - Filter and packer on table RAM port B
     - Never at the same time. The sequencer runs them in turn.
   * - FIFO RAM port A (packer) and port B (output port)
     - Never the same word. The packer writes only while the FIFO is not full and the
       port reads only while it is not empty, so a word is read no earlier than the
       cycle after its write and written again no earlier than the cycle after its read.
   * - An MBIST start while encoding is enabled or the sequencer is busy
     - Refused, and start_refused is set.
   * - An MBIST start while the FIFO or the output port holds data
     - Refused, and start_refused is set.
   * - An MBIST start while MBIST runs
     - Refused, and start_refused is set. The run continues.
   * - An MBIST start and an enable in one cycle
     - The enable is accepted and the start refused, with start_refused set.
   * - An enable while the FIFO or the output port holds data, the sequencer is busy
       or MBIST runs
     - Refused, and enable_refused is set.
   * - A frame that completes while the previous frame is still being coded
     - It waits. One frame can wait, and a second is dropped as a deadline error.
   * - A ring command during a response
     - Not allowed. Its bits up to the end of the response are ignored, and a 1 sampled
       after that starts a new command.
