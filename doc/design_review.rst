=============
Design review
=============

The plan was reviewed against the requirements before design work began. The reviewers
had no part in the plan and worked concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the test or run
that covers it. A second review of the revised plan gave DR9 to DR14, the project's
own netlist checks of the first full layout gave DR15 and DR16, and the sign-off of the
full pass from a clean checkout gave DR17 to DR20. The review of the additions for
release 1.1 (spare cells, revision bits, decap cells and an outline held at that of
release 1.0) gave DR21 to DR25, the review of the plan for the metal-only revision of
release 1.2 gave DR26 to DR30, and the review of the plan for the power recovery of
release 1.3 gave DR31 to DR35.

The chip testbench runs are named workload (with receiver stalls on its second frame),
mbist, resets, ring, deadline (with an incompressible frame sent plain), tap and mixed
(channel 5 at order 80 at the shortest bit period). The tone
levels of the second workload frame were chosen by simulation so that a coder stall falls
in the last symbol slots of pass 2, where the end of the pass must wait for the symbols
still in the filter pipeline.
``make check-model`` compares the model's frames with an independent DST decoder.
``scripts/check_floorplan`` holds the placed design to the floorplan and scan targets,
and ``signoff run`` checks timing in each mode.
The runs, ``signoff run`` checks and ``make check-*`` targets named below all passed in
the closure pass, ``make signoff`` from a clean checkout of commit 2aa7b25, which ended
SIGNOFF PASS (run record "Closure pass from a clean checkout"), and ``make check-model``
passes in the continuous integration. DR21 to DR25 are covered by the third clean pass
of release 1.1, ``make signoff`` from a clean checkout of commit cbd10fc, which ended
SIGNOFF PASS with every own check passing, and by the release run on that build (run
record "Release 1.1"). DR26 to DR30 are covered by the clean pass of release 1.2, ``make
signoff`` from a clean checkout of commit 5e9a476, which built the base from commit
7dff023 and ended SIGNOFF PASS with every own check passing, and by the release run on
that build (run record "Release 1.2"). DR31 to DR35 are covered by the fourth clean pass
of release 1.3, ``make signoff`` from a clean checkout of commit 0b59a27, whose sign-off
and own checks ran a second time on the same build and ended SIGNOFF PASS with every own
check passing (run record "Release 1.3", section Fourth pass), as they were by the second
clean pass, of commit 9e931ea (section Second pass). The kit's extra fill rules named
under DR20 are held by ``make check-kit-drc`` from release 1.5 on (run record "Release
1.5"); before it, sign-off ran the kit's main rules only, which do not hold the minimum
fill width or the GatPoly end cap over Activ fill.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - The plan coded the channels one after another. A DST decoder runs one coder state
       over bit 0 of channels 0 to 5, then bit 1, and so on, so from the second symbol
       on it would decode with the wrong channel's filter and probability. Reordering
       the output would need about 23 KB against the FIFO's 4 KB.
     - high
     - Pass 1 stays per channel. Pass 2 runs once per frame over the six channels, one
       channel bit per cycle, through one coder. The filter holds six coefficient banks
       and six histories, and the packer writes all filters and tables before the coded
       data. This costs about 9,000 cells at order 128, so ``MAX_ORDER`` starts at 100.
     - workload (every frame decoded by the model), ``make check-model``
   * - DR2
     - ``tdo`` was timed against the rising edge of ``tck``. Launched on the falling edge
       with a 25 ns output delay, it had to reach the pin 25 ns after launch, which
       leaves no room for clock-to-output and 4.2 ns of pad delay into 10 pF. The slack
       was about -5 ns in ``func``, ``capture`` and ``mbist``.
     - high
     - ``tdo`` is launched on the falling edge, as IEEE 1149.1 requires, and its output
       delay is taken against that falling edge. The interface states where the tester
       strobes ``tdo``.
     - ``signoff run``, timing of ``tdo`` in ``func``, ``capture`` and ``mbist``
   * - DR3
     - Four macros were rotated in the first floorplan. Their Metal4 supply stripes then
       run horizontally, parallel to the Metal5 straps, so no strap crosses a supply
       pin and grid, IR and LVS fail for them.
     - high
     - No macro is rotated. The macros stand in three rows in R0 and MX, with their pin
       edges facing two logic bands and a central column.
     - ``signoff run`` (macro and grid checks on all ten macros),
       ``scripts/check_floorplan`` (orientations)
   * - DR4
     - The IR bar was held on the functional workload alone. All-macro MBIST draws about
       80 mW in the macros against about 13 mW at the functional peak, so a grid that
       meets 1.6% on the workload can reach about 4% at 1.25 times MBIST power, and the
       current sits elsewhere, so scaling by total power is wrong.
     - medium
     - The 1.6% sign-off bar stays, with power windowed on the processing phase. A
       script of the project's own runs static IR on the MBIST, shift and functional-peak
       activity, each at 1.25 times, and holds each rail to 2%. The core ring and pad
       connections are sized from the MBIST current.
     - ``signoff run`` (1.6% on the workload), ``make check-ir`` (static IR of the
       functional peak, MBIST and shift at 1.25 times each, 2% per rail)
   * - DR5
     - MBIST started through the TAP during encoding stops the functional ports for
       about 21,000 cycles. Framer writes are lost, March C- leaves every word at 0, and
       the encoder sends a wrong frame with ``out_error`` low. A ``BIST_EN`` change next
       to a functional access also breaks the macros' datasheet rule.
     - medium
     - A start is accepted only while encoding is disabled and the sequencer idle, and a
       refused start shows in the status. The wrappers hold ``MEN`` and ``BIST_MEN`` low
       for a cycle on each side of a ``BIST_EN`` change. Encoding resumes only through a
       new enable, which restarts the framer and clears the FIFO pointers.
     - mbist
   * - DR6
     - A ring reset during a register write cleared the address and data flops. A reset
       within about one core cycle after the request rose let the core act on the
       cleared values and write 0 to register 0.
     - medium
     - Four-phase request and acknowledge, with the core acting once on a rising
       request, and address and data holding registers outside the ring reset. An
       access cut short lands whole or not at all.
     - resets (``ring_rst_n`` in each core cycle of a register write), ring
   * - DR7
     - ``trst_n`` was released through a two-flop synchronizer on ``tck``. The TAP then
       ignored the first two ``tck`` edges after the release, so a tester that releases
       TRST with TCK stopped and walks to Shift-IR ends in Run-Test/Idle, and IDCODE and
       the MBIST start fail.
     - medium
     - ``trst_n`` resets the controller and the instruction register directly, asserted
       and released asynchronously. Test-Logic-Reset holds while ``tms`` is high, and the
       crossing list gives that reason.
     - tap (``trst_n`` released with ``tck`` stopped, IDCODE read on the first edges),
       resets
   * - DR8
     - The cell limit of 64,000 allows 96,000 synthesized cells, three times the planned
       size, and with them a larger outline at RTL freeze.
     - low
     - None. The figure is a ceiling, because synthesis settings alone move the count
       by half. The planned size is reached through ``MAX_ORDER`` at first synthesis,
       and the outline is computed from the measured area at RTL freeze.
     - ``signoff run`` (cell ceiling). The counts at first synthesis (64,010 at
       ``MAX_ORDER`` 100, 52,159 at 80) and at RTL freeze (62,254 counted by
       ``scripts/outline.py``) are in the run records and the specification.
   * - DR9
     - The plan sent a frame as plain DSD when coding would make it longer, but the
       coded length is known only after the last symbol. By then most of the coded
       frame has left through the 4 KB FIFO, so an incompressible frame can be neither
       cut back nor replaced.
     - high
     - Pass 2 runs twice. The count pass measures the coded length with the output
       dropped, the frame type is chosen, and the coding pass then codes the frame into
       the FIFO, or the plain frame is read from the rings. A coded frame takes about
       762,400 cycles against 1,000,000.
     - workload (``frame_cycles``), ``make check-model`` (coded and plain frames)
   * - DR10
     - Nothing kept metal and active fill out of the keep-out. The fill step runs after
       routing and fills empty areas first, so the keep-out would be filled.
     - medium
     - The fill step leaves the keep-out out of every fill region below TopMetal1, and
       the final filled GDS is checked for any shape below TopMetal1 inside it.
     - ``scripts/check_floorplan`` (no rows, cells or wires in the keep-out),
       ``make check-keepout-gds`` (the filled GDS)
   * - DR11
     - The output port carried bytes with ``out_valid`` alone. Frame lengths vary and
       the coded data has no byte-aligned sync pattern, so a receiver that starts late,
       or resumes after a bad frame, cannot find where a frame begins or ends.
     - high
     - Each frame is preceded by a header word with a 0xA5 mark, the bad and plain flags
       and the length in bytes, and is padded with zeros to a whole word.
     - workload (stream parsed by its headers), deadline
   * - DR12
     - Coded bytes can still wait in the FIFO or the output port when the sequencer is
       idle, for example while ``out_ready`` is low. An MBIST start overwrites every FIFO
       word, and a new enable clears the FIFO pointers, so either would destroy the frame
       without an error.
     - medium
     - Both are refused unless the FIFO is empty and the output port idle, and the
       refusal shows in the status. A core reset still discards the FIFO contents, on
       purpose.
     - mbist, workload (receiver stalls with bytes waiting)
   * - DR13
     - ``tdo`` was driven at all times, against IEEE 1149.1, so it fights any other driver
       on a shared line and fails a tester's high-impedance check.
     - medium
     - ``tdo`` uses a three-state pad (``sg13g2_IOPadTriOut16mA``) whose enable is set
       only in Shift-DR and Shift-IR. Data and enable change on the falling edge of
       ``tck``.
     - tap
   * - DR14
     - The 25 ns output delay of ``tdo`` against the falling edge only requires ``tdo`` at
       the pad by the next rising edge, the tester's sampling edge. A layout that meets
       it can present ``tdo`` at the instant the tester samples.
     - medium
     - A bound of 15 ns from the falling edge of ``tck`` at its pad to ``tdo`` at its pad
       is added to the 25 ns budget, which leaves the tester 10 ns.
     - ``signoff run``, timing of ``tdo`` in ``func``, ``capture`` and ``mbist``
   * - DR15
     - The two falling-edge ``tdo`` flops were stitched behind rising-edge flops of
       ``tck`` in chain 0. Each then took its neighbour's bit half a cycle later and could
       never be loaded alone, so chain 0 shifted in one cycle fewer than its length. At a
       chain's head instead, they would leave the tester 4 ns for the scan input.
     - low
     - Falling-edge flops are not replaced by scan flops and stay out of the chains.
       They are two of 13,238 flops.
     - ``make check-scan`` (the chain map refuses a falling-edge flop behind a
       rising-edge one, and the shift simulation checks every bit)
   * - DR16
     - Six chains ended on flops without a reset, which drove ``scan_out`` straight.
       After a functional reset ``scan_out`` was unknown, where the RTL drives it low,
       and it toggled with the functional state.
     - low
     - Each chain reaches its pad through a gate that holds it low while ``test_mode``
       is low.
     - ``make check-reset`` (four-state reset check on the final netlist)
   * - DR17
     - The die was 3249.60 x 3258.36 um, not square as the requirements ask, because the
       core's two offsets and its two grids (0.48 um sites, 3.78 um rows) differ.
     - low
     - The die side is set by the axis that needs more, and the core is centred on the
       other axis on its own grid: 3258.36 um square, core from (363.84, 362.88).
     - ``signoff run``, goals ``die_area_um2`` (10.617 mm2) and
       ``die_side_difference_um`` (0 um)
   * - DR18
     - A top routing layer of Metal5 counted the chip's ports, which are bond pads on
       TopMetal2, so no chip in a pad ring could meet it, and it did not show a signal
       wire above Metal5.
     - low
     - The rule is held on signal wires: their length on TopMetal1 and on TopMetal2 must
       be 0.
     - ``signoff run``, figures ``wire_length_TopMetal1_um`` and
       ``wire_length_TopMetal2_um`` (0 um each)
   * - DR19
     - ``tdo`` was loaded with 10 pF, which with the pad's own 0.25 pF lies beyond the
       10 pF to which every three-state pad of the kit is characterized.
     - low
     - The test board must keep the ``tdo`` line at 9.5 pF. The constraints set that load
       on ``tdo`` alone, and the interface and integration documents state it.
     - ``signoff run``, electrical
   * - DR20
     - Fixed 5 um and 2 um fill boxes with 0.6 um of clearance left the gaps between
       routed wires empty, so Metal2 reached 29.1% against the kit's 35% and windows of
       the central logic column fell under 25% on Metal2 to Metal4.
     - medium
     - Fill follows the free space of each metal, cut along its routing direction
       within the kit's fill widths and spacing, and the fill script prints each layer's
       global and worst-window density.
     - ``signoff run``, drc and density rules; ``make check-kit-drc``, the kit's extra
       rules on the fill layers (width, spacing and the GatPoly end cap over Activ fill)
   * - DR21
     - About 120 spare ``sg13g2_sdfrbp_1`` flops stand in no chain. The three scan checks
       (the chain check of the placed database, the chain and pin map, and the shift
       simulation) take every scan flop for a chain member, so each would fail on them.
       Spares created before stitching would instead be stitched as a clock domain of
       their own.
     - high
     - The spare-cell groups are created after stitching. Their flops are not
       dont_touch, because a dont_touch flop stops the clock tree builder. The scan
       checks leave out ``spare_`` instances and report how many they left out.
     - the three scan checks on the release 1.1 pass of cbd10fc (each left out the 158
       spare flops and passed), and ``make check-cases`` with a real flop left out of
       every chain
   * - DR22
     - The ECO stage removed every decap cell. The kit's decap cells are spacer cells
       like fill, and the stage removes all fillers and fills again with plain fill
       only. Decap cannot be put back after routing without breaking Metal1 rules.
     - high
     - Steps that remove fill remove only the plain fill masters, so the decap placed
       before detailed routing stays.
     - check-decap on the release 1.1 pass of cbd10fc (15,028 decap cells at placement
       and in the final database), and ``signoff run`` drc, alone on a GDS with decap and
       in that pass
   * - DR23
     - The LVS netlist left out the decap cells, because the netlist writer skips spacer
       cells unless told otherwise. The decap subcircuits hold MOS devices, so the kit's
       LVS would find devices in the layout that the netlist does not have.
     - medium
     - The LVS netlist includes the decap cells.
     - the LVS netlist of the release 1.1 pass of cbd10fc holds the 15,028 decap cells;
       the kit's LVS deck did not end in four hours on the views of the first 1.1 pass,
       and cannot take the kit's pads and SRAMs as shipped (open, see the run record)
   * - DR24
     - The revision tie pairs were lost. Synthesis sweeps the tie cell whose output is
       open, the floorplan's removal of dead logic takes it where synthesis left it, and
       the repair of tie fanout replaces the connected cell with a new tie at its load.
     - medium
     - Both cells of every pair are kept through synthesis, set dont_touch before the
       floorplan steps and placed by script as a pair beside their load.
     - check-revision on the release 1.1 pass of cbd10fc (every pair side by side, one output
       connected), and IDCODE and ID read by the testbench in ``signoff run`` bench and
       gatesim
   * - DR25
     - The outline moved, because it is computed again from each netlist. The core width
       of release 1.0 holds only within a window of 1,311 um2 of cell area, and the tie
       pairs alone add 174 um2, so the core can grow by a site or the die by a row. A die
       of 3262.14 um on a side would break the die-area goal.
     - low
     - The die and core are fixed at the values of release 1.0, a die of 3258.36 um
       square and a core from (363.84, 362.88) to (2894.40, 2895.48) um. The check of 54%
       utilization at the floorplan stays.
     - ``signoff run`` goals ``die_area_um2`` and ``die_side_difference_um``, and the
       floorplan check of the outline against the values of release 1.0, on the release
       1.1 pass of cbd10fc, with a moved outline among the bad inputs of ``make
       check-cases``
   * - DR26
     - Saturation never tested. ERROR_COUNT reaches 0xFFFFFF only after 2^24 deadline
       errors, over 10^13 cycles at two errors a frame at most, and the chip testbench may
       not reach inside the design. Equivalence shows only that the netlist equals the RTL,
       so an RTL mistake (a compare with 0xFFFFFE, saturation that blocks the clear) would
       pass every check.
     - high
     - A unit testbench of the register block pulses the error input 2^24 + 2 times and
       checks the hold at 0xFFFFFF, the clear by an accepted enable and by reset while
       saturated, and an error in the cycle of the clear. ``make signoff`` runs it. The
       chip testbench keeps the small count, its clear and the revision registers.
     - ``check-unit`` in ``make signoff`` of the release 1.2 clean pass, and two bad
       copies of the RTL (compare with 0xFFFFFE, saturation that blocks the clear) that
       it fails in ``make check-cases``
   * - DR27
     - Antenna repair adds diodes. The new nets run 150 to 300 um into minimum-size spare
       inputs, and a diode is a new instance on active and implant layers, so the frozen
       base layers and the GDS comparison would fail.
     - high
     - Antennas on the patch's nets are mended by layer jumpers only
       (``repair_antennas -jumper_only``) before detailed routing, and no diode is
       inserted.
     - ``signoff run`` antenna and frozen, and ``check-gds-base`` (every layer below Metal1
       unchanged), in the release 1.2 clean pass
   * - DR28
     - Neighbours rerouted. The incremental detailed route also moves neighbouring nets
       and clock trunks; in the first release 1.1 pass such a move pushed a net over its
       capacitance limit, and upsizing is barred in a metal-only change. A moved trunk can
       open hold misses across a subtree.
     - high
     - Every net outside the patch's list keeps its wiring. The patch's nets are routed in
       a scratch session in which every other net is special wiring, and only their wires
       are taken back; the stage then compares every instance and every other wire with
       the base. No clock net is in the list.
     - ``signoff run`` frozen (clock tree, ``nets_rerouted`` against the patch's 32 nets),
       slack and electrical in the release 1.2 clean pass
   * - DR29
     - The own checks of release 1.1 fail the revision by design: the tie-pair check
       holds each bit to its 1.1 cell, the spare check fails a spare whose input is off its
       tie net, and the TAP unit testbench expects the 1.1 IDCODE.
     - medium
     - The tie-pair check reads each bit's value from the RTL. The spare check reads the
       patch's list of used spares and holds those to the patch's connections, and the
       rest to the 1.1 rules. The unit testbenches expect revision 2.
     - ``check-revision``, ``check-spares`` and ``check-unit`` in the release 1.2 clean
       pass, with an RTL without IDCODE_VALUE, wrong and unknown spare lists and a spare
       flop without dont_touch among the bad inputs of ``make check-cases``
   * - DR30
     - Fingerprint of a rebuild, not of the masks. No 1.1 GDS or database is committed,
       and no two full builds of one commit had been compared, so a fingerprint taken
       from a fresh rebuild shows only that the flow repeats itself.
     - medium
     - The fingerprint is taken from the delivered release 1.1 database and GDS, with the
       SHA-256 of that GDS. The base is rebuilt once and compared before patch work
       starts, and every rebuild of the base is compared again before the patch.
     - the comparison of the base rebuilt from commit 7dff023 with the fingerprint (all
       302,282 instances and 64 layers equal), in ``make signoff`` of the clean pass,
       with a database with one instance moved among the bad inputs of ``make
       check-cases``
   * - DR31
     - Release 1.3 cannot be told from release 1.2. With the revision of 1.2, the new base
       reads IDCODE 0x2D570001 and ID 0x0D570101, although its masks are new and its eight
       chains are stitched again in another order. A tester that checks IDCODE before
       loading patterns accepts a 1.2 die under the 1.3 program. Releases 1.0 and 1.1
       already share revision 1.
     - high
     - Revision 3 (IDCODE 0x3D570001, ID 0x0D570102) in the RTL's tie pairs, with the
       specification and the benches changed before the chip testbench is held. The shared
       revision of 1.0 and 1.1 is listed as a known weakness of those releases.
     - the chip testbench's IDCODE and ID reads (tap and ring runs) on the revision 3 RTL
       in the continuous integration, and the TAP and register unit testbenches; on the
       final netlist (sign-off gatesim) and by ``check-revision`` on the database of the
       release 1.3 clean passes (run record "Release 1.3")
   * - DR32
     - A new mutant survivor stops the release. At a release only the chip testbench
       counts, and 26 of 30 meets the 85% bar with no mutant to spare. A mutant that holds
       a new idle-hold enable on restores the behaviour of release 1.2, which no bench can
       see, and with the testbench held no better test can be written.
     - high
     - Clock gates replace existing load enables, with the registers under them written
       without an enable of their own, so a wrong gate enable is a wrong value that the
       testbench sees. New idle-hold enables are few, each with its reason in the
       specification. The mutant check runs on the gated RTL before layout. A survivor is
       listed, the design is not changed to remove it, and release 1.3 is not signed off
       while it is open.
     - ``signoff run --only mutants`` on the gated RTL before layout (25 of 30 with the
       fault bench, 80% by the chip testbench alone); the mixed run, added to the chip
       testbench for the second pass, catches the one survivor that the ports can show (25
       of 30, 83.3%, by the chip testbench alone, 26 of 30 with the fault bench); probe runs
       of back-pressure, refused MBIST starts and resets showed none of the others, and
       mutant 91 is proved to change no output (``make check-survivors``); at a release the
       chip testbench alone stays under the bar (run record "Release 1.3", sections Second
       pass and Fourth pass)
   * - DR33
     - The metal revision's checks on a new base. The ``[frozen]`` table of release 1.2
       (no cell added, removed, resized or moved, 32 nets rerouted), its fingerprint
       comparison and its base GDS comparison fail a base built from new RTL at its first
       moved instance.
     - low
     - The full build is judged with release 1.1's configuration and own checks, the
       kit's Liberty and goals on power. Its fingerprint is taken, not compared.
     - ``signoff/dst_chip.toml`` without the ``[frozen]`` table and ``make signoff``
       without the comparisons against release 1.1, in the continuous integration's early
       checks on the full flow's placement; every clean pass of release 1.3, whose sign-off ran
       without the ``[frozen]`` table (run record "Release 1.3")
   * - DR34
     - The 20% weighted by a start-up. Over the whole workload run the processing units
       are busy about half of the time, against 56% in continuous recording (758,881 of
       1,354,752 cycles a frame), so gating that saves mainly idle power shows 20% on the
       run and less in continuous use.
     - medium
     - The target is on continuous-operation power, 0.56 of the processing-phase power
       and 0.44 of the input-phase power, with the processing-phase power not above
       release 1.2's. Both windows are measured on release 1.2 first.
     - sign-off's power check in both windows on the release 1.2 build (run record "Power
       of release 1.2 in two windows") and on every clean pass of release 1.3, with
       ``scripts/continuous_power.py`` in ``make signoff`` (run record "Release 1.3")
   * - DR35
     - Sign-off's IR bar stands for the run average. The plan and the specification say
       that sign-off's power is windowed on the processing phase, but the configuration
       had no window; after gating the average can fall well below the peak, and a 1.6%
       pass at the average then allows more than 2% at 1.25 times the peak.
     - medium
     - Sign-off's power is windowed on the processing phase. The project's IR check of
       the functional peak, MBIST and shift, each at 1.25 times, stays the binding 2%
       check.
     - ``signoff run --only power,ir`` with the window on the release 1.2 build (run
       record "Power of release 1.2 in two windows"); sign-off ir and ``check-ir`` in its
       three modes on every clean pass of release 1.3 (run record "Release 1.3")
