# Inesite-DST

Inesite-DST is a six-channel DSD lossless encoder in IHP SG13G2. It samples six
one-bit DSD lines at 2.8224 MHz, buffers each channel in its own SRAM ring, and for
every frame of 37,632 bits per channel computes an autocorrelation, solves a
fixed-point Levinson-Durbin recursion for a prediction filter of up to `MAX_ORDER`
taps (80), builds a probability table per channel and arithmetic-codes all six
channels into one Direct Stream Transfer frame (ISO/IEC 14496-3, lossless coding of
oversampled audio). Frames leave on an 8-bit port with a forwarded clock at a
quarter of the 101.6064 MHz core clock. The chip is one flat level, `dst_chip`, with
ten SRAM macros in a 72-pad ring on a 3258.36 um square die, built to a GDS with seal
ring and fill.

Release 1.0 is signed off. `make signoff` from a clean checkout of 2aa7b25 with an empty
build folder ended SIGNOFF PASS, and every one of the project's own checks passed (run
"Closure pass", runs/closure_pass.rst). Release 1.0 is that build: `signoff run --release`
on it, at commit c9fa8ba, also ended SIGNOFF PASS, and `make views` built the hand-off
views from it (runs/release_1_0.rst).

Release 1.1 is a new base with the same function, outline and bond-out, ready for a
metal-only change: 158 spare groups, twelve metal-programmable revision bits, 15,028 decap
cells, no-fill markers over the keep-out and supply pads named by side. `make signoff`
from a clean checkout of cbd10fc with an empty build folder ended SIGNOFF PASS, and every
one of the project's own checks passed (runs/release_1_1.rst). Release 1.1 is that build:
`signoff run --release` on it, at commit 7dff023, also ended SIGNOFF PASS, and `make views`
found its hand-off views up to date.

Release 1.2 is a metal-only revision of release 1.1: ERROR_COUNT saturates at 0xFFFFFF,
the revision is 2 (IDCODE 0x2D570001, ID 0x0D570101), and the standard cells and SRAMs are
timed with the kit's own Liberty, whose hold misses on the 1.1 base are mended in the same
metal change. Ten spare gates were taken, three revision bits moved within their tie pairs,
and 32 nets routed again with every other wire held; no instance and no layer below Metal1
changed. `make signoff` from a clean checkout of 5e9a476 with an empty build folder built
the base from commit 7dff023, found it equal to the fingerprint of the delivered 1.1
files, applied the patch and ended SIGNOFF PASS with the kit's Liberty, and every one of
the project's own checks passed (runs/release_1_2.rst). Release 1.2 is that build:
`signoff run --release` on it, at commit 81a9a01, also ended SIGNOFF PASS, and `make views`
found its hand-off views up to date and their SRAM and pad masters equal to the kit's.

Release 1.3 is a new base for power: 271 clock gates (183 new) planned from the power of
release 1.2 by unit, class and register group, a clock tree built with the kit's small
buffers at its leaves, and revision 3 in the tie pairs (IDCODE 0x3D570001, ID 0x0D570102),
with the function, outline and bond-out of release 1.2. Release 1.3 is signed off. Its
fourth clean pass, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 0b59a27
with an empty build folder, ended SIGNOFF PASS, and every one of the project's own checks
passed (runs/release_1_3.rst, section Fourth pass). Its sign-off step and own checks were
started a second time on the same build after the machine stopped every process during
the first; no stage of the flow ran again. Every scan, TAP and output-port register is
within 0.33 ns of its clock's mean arrival at the slow corner. Continuous-operation power
is 30.97 mW against release 1.2's 63.56 mW (51% less), and processing-window power 38.94
mW against 69.02 mW. `signoff run --release` on that build fails only its mutant bar: at
a release the chip testbench alone counts, and it catches 25 of 30 mutants against the 85%
asked. Three earlier clean passes stay in the record. The first (0e63f8a) failed sign-off
on two clock items. The second (9e931ea) fixed them in the clock-tree stage and was signed
off first, with the scan outputs and the TAP's `tdo_en` up to 0.66 ns from their clock's
mean. The third (ac88954) moved those registers too and failed sign-off on one hold delay
cell over its capacitance limit, which the ECO stage of 0b59a27 buffers.

Release 1.4 is a new base that mends three RTL faults, with revision 4 in the tie pairs
(IDCODE 0x4D570001, ID 0x0D570103) and the function, outline, bond-out and clock gates of
release 1.3 otherwise: the filter's bank load at `MAX_ORDER` 127 and 128 (the chip is
built at 80, where the mend changes no logic), the MBIST start at the falling edge of
`tck` in Update-DR, and MBIST done one `clk` cycle after the last update of fail and the
fail map. Release 1.4 is signed off. `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 4efeca1 ended SIGNOFF PASS, and every one of the project's own checks passed
(runs/release_1_4.rst). The flow stages of that build were made by a `make signoff` of an
earlier commit with the same flow inputs, stopped as its sign-off step began; the run at
4efeca1 found every stage's hash equal and ran the views' kit master comparison, sign-off
and the own checks. Every scan, TAP and output-port register is within 0.33 ns of its
clock's mean arrival at the slow corner, setup slack is +0.533 ns and hold slack +0.036
ns, and processing-window power is 38.96 mW. `signoff run --release` was not run on this
build.

Release 1.5 is release 1.4 built again with its layout mended against three of the kit's
rules that sign-off does not run on a die of this size: each Activ fill square now lies
under a GatPoly fill square 0.2 um larger (GFil.j), metal fill keeps a width of 1 um
across every step (M1Fil.a1 to M5Fil.a1), and the core ring's two lines stand 5 um apart
(TM2.bR). The RTL, revision 4, outline, bond-out and flow are otherwise those of release
1.4. The flow was run from synthesis for the flow inputs of 5231e26, and `signoff run
signoff/dst_chip.toml --record` on that build, at 8809682, ended SIGNOFF PASS
(runs/release_1_5.rst). The kit's rules on the fill and TopMetal2 layers (`make
check-kit-drc`) pass on it, and so do the floorplan, routing, keep-out, scan shift, IR,
views, kit master, bond-out, spare, decap, revision, reset and MBIST fault checks. The
input-window and continuous power, gate enable timing, unit benches and the idle-hold and
survivor proofs had not finished when this was written. `make signoff` as one command,
`signoff run --release` and `make check-cases` were not run on this build.

![layout](runs/release_1_5.png)

The picture is the final layout of release 1.5 (runs/release_1_5.rst): macros in green,
scan flops in orange, other cells in black, spare cells in magenta, decap in cyan, the
keep-out in red.

## Releases

| release | commit | verdict | run record | how to rebuild |
|---|---|---|---|---|
| 1.0 | c9fa8ba (build of 2aa7b25) | SIGNOFF PASS | "Release 1.0", runs/release_1_0.rst | `git checkout c9fa8ba`, then `make signoff` |
| 1.1 | 7dff023 (build of cbd10fc) | SIGNOFF PASS | "Release 1.1", runs/release_1_1.rst | `git checkout 7dff023`, then `make signoff` |
| 1.2 | 81a9a01 (build of 5e9a476) | SIGNOFF PASS | "Release 1.2", runs/release_1_2.rst | `git checkout 81a9a01`, then `make signoff`, on a full clone: it builds the base from commit 7dff023, checks its fingerprint and applies the patch |
| 1.3 | 9a824dc (build of 0b59a27) | SIGNOFF PASS; the release run fails its mutant bar (25 of 30 by the chip testbench alone) | "Release 1.3", runs/release_1_3.rst, section Fourth pass | `git checkout 9a824dc`, then `make signoff` builds the base from the RTL |
| 1.4 | 45ad157 (build of 4efeca1) | SIGNOFF PASS | "Release 1.4", runs/release_1_4.rst | `git checkout 45ad157`, then `make signoff` builds the base from the RTL |
| 1.5 | fa8f662 (build of 5231e26) | SIGNOFF PASS by `signoff run`; see the release paragraph for the own checks | "Release 1.5", runs/release_1_5.rst | `git checkout fa8f662`, then `make signoff` builds the base from the RTL |

The closure pass built 2aa7b25, and release 1.0 is that build judged again at c9fa8ba.
The commits in between change no input of a flow stage. `git diff 2aa7b25 c9fa8ba --stat`
lists only the Makefile's own-check targets, the scan shift runner, the MBIST fault test
and its bad inputs, the specification, the README, and the run records and pictures,
among them runs/signoff.csv. A checkout of either commit therefore rebuilds the same
design. Check out c9fa8ba, because its `make signoff` also runs the MBIST fault test
among the own checks, and its runs/signoff.csv holds the figures of the 1.0 build, with
which sign-off's record check compares. The release verdict itself came from `signoff
run signoff/dst_chip.toml --release` on that build.

Release 1.1 is the build of cbd10fc judged again at 7dff023, which adds only
runs/signoff.csv from that build and the layout picture (`git diff cbd10fc 7dff023
--stat`). Check out 7dff023, so that the record check compares with the 1.1 figures.

Release 1.2 is the build of 5e9a476 judged again at 81a9a01. In between come
runs/signoff.csv from that build, the run records and notes, and one Makefile change that
makes `make views` run the kit master comparison ahead of sign-off instead of beside it;
no input of a flow stage changes (`git diff 5e9a476 81a9a01 --stat`).

Release 1.3 is the fourth clean pass's build of 0b59a27. 9a824dc adds runs/signoff.csv
from that build and its fingerprint (flow/fingerprint_1_3.txt); the commits in between
change only the README, the run records and a layout picture, and none changes an input
of a flow stage (`git diff 0b59a27 9a824dc --stat`). The second clean pass, the build of
9e931ea judged again at 577d744, was signed off first as release 1.3 and stays in the
record, section Second pass; its scan and TAP port registers stand farther from their
clock's mean. A later commit adds the warnings of the port-register query and puts the ECO
stage's two buffer insertions into one procedure. On a copy of the release build, `make
eco` with them ran the clock-tree and ECO stages again, skipped global route and routing
by their hashes, and wrote clock-tree and ECO databases identical to the release's
(SHA-256), so a checkout of that commit builds the layout of release 1.3
(runs/release_1_3.rst, section Fourth pass).

Release 1.4 is the build of 4efeca1. 45ad157 adds only runs/signoff.csv from that build
(`git diff 4efeca1 45ad157 --stat`), and the commits after it change only the README, the
run records and the integration notes. The metal change that made release 1.2 from the 1.1 base
(revision.mk, the patch and metal routing scripts and the 1.1 fingerprint) is kept in
eco/release_1_2; no make target or CI step reads it, and it runs at 81a9a01. The
fingerprint of the 1.3 files, flow/fingerprint_1_3.txt, belongs to release 1.3 (9a824dc)
and is read by no stage of the 1.4 build.

Release 1.5 is the build of the flow inputs of 5231e26. The flow ran as `make gds` in a
working checkout whose flow files were those of 5231e26, and sign-off and the own checks
ran on that build at 8809682, which changes only the specification, the integration notes,
the design review and a comment in the sign-off configuration. fa8f662 adds runs/signoff.csv
from that sign-off and the kit rule check's handling of the slit and pad layers and of
Pad.fR, which no flow stage reads (`git diff 5231e26 fa8f662 --stat`).

## Targets and results

"signoff" means `signoff run signoff/dst_chip.toml`; the other checks are the project's
own. The release 1.4 column comes from `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of 4efeca1, on the stages that a `make signoff` of the same flow inputs had built
(runs/release_1_4.rst). The release 1.5 column comes from `signoff run
signoff/dst_chip.toml --record` and the own checks, run as separate commands on the build
of 5231e26's flow inputs (runs/release_1_5.rst). Both are timed with the kit's own
Liberty. The figures of releases 1.0 to 1.3 are in their run records.

| target | limit | release 1.4 (clean pass of 4efeca1), signed off | release 1.5 (build of 5231e26), SIGNOFF PASS, own checks in part | check |
| --- | --- | --- | --- | --- |
| core clock, extracted, four modes, slow, typical and fast | 9.8419 ns | setup +0.533 ns (slow), hold +0.036 ns (fast), kit Liberty | setup +0.455 ns (slow), hold +0.029 ns (fast), kit Liberty | signoff slack |
| clock pins and port registers | slew at most 150 ps at typical; port registers within 0.5 ns of their clock's mean arrival | passed: 91.63 ps at most (typical); output port registers 0.039 ns, scan port registers 0.112 ns and `tck` port registers 0.321 ns from the mean at the slow corner | passed: 85.66 ps at most (typical); output port registers 0.036 ns, scan port registers 0.121 ns and `tck` port registers 0.322 ns from the mean at the slow corner | signoff clocks |
| frame processing (`frame_cycles`) | under 1,000,000 cycles | 758,881 | 758,881 | bench, workload |
| MBIST March C- on ten macros (`mbist_cycles`) | under 50,000 cycles | 20,521, passing on the final netlist | 20,521, passing on the final netlist | bench, mbist; signoff gatesim |
| MBIST finds a planted fault and names its macro | one macro of each kind | as specified, the netlist run inside `make signoff` | as specified, `check-mbist-faults` on the final netlist | fault test in signoff bench; check-mbist-faults |
| bench and coverage | 90% of lines and branches | 98.9% of lines, 96.8% of branches | 98.9% of lines, 96.8% of branches | signoff coverage |
| mutants | 85% of all, 70% in control | 86.7% (26 of 30) and 90% (18 of 20) with the fault test; 83.3% and 85% by the chip bench alone, under the bar at a release | 86.7% (26 of 30) and 90% (18 of 20) with the fault test | signoff mutants |
| final netlist against synthesis and against the RTL | proved | equal to the mended RTL and to its synthesis | equal to the RTL of 1.4 and to its synthesis | signoff equiv, rtl |
| core utilization at the floorplan, outline fixed | 54% | 53.34%, the outline of 1.1; 53.20% by the outline script | 53.34%, the outline of 1.1 | check-final |
| die area and square die | 10.55 to 10.62 mm2, sides within 0.01 um | 3258.36 x 3258.36 um, 10.617 mm2, difference 0 um | 3258.36 x 3258.36 um, 10.617 mm2, difference 0 um | signoff goals |
| cells | about 52,000 logic cells (sign-off allows up to 96,000) | 47,860 (57,538 synthesized) | 47,860 (57,538 synthesized) | signoff size |
| keep-out 250 x 250 um, nothing below TopMetal1 | clear | clear, the seven markers | clear, the seven markers | check-final, check-keepout-gds |
| eight scan chains within one flop | 1 flop | 1,652 to 1,653 flops, 161 spare flops left out, shift through every chain | 1,652 to 1,653 flops, 161 spare flops left out, shift through every chain | check-scan |
| scan-data wirelength | under 8% | 6.14% | 6.13% | check-routed |
| hold buffers | under 8% of cell area | 4.79% after the ECO stage | 4.79% after the ECO stage | check-routed |
| static IR drop per rail at 1.25 times each mode | 2% | VDD 1.409% (functional peak), 0.840% (MBIST), 0.961% (shift); VSS 0.944% at most | VDD 1.397% (functional peak), 0.850% (MBIST), 0.960% (shift); VSS 0.942% at most | check-ir, signoff ir |
| supply pins on their nets | all | all | all | signoff grid |
| signal wires on TopMetal1 and TopMetal2 | 0 um each | 0 um and 0 um | 0 um and 0 um | signoff goals |
| slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 items | 37 of 37 items | signoff electrical |
| parasitics on every loaded net | all | all | all | signoff parasitics |
| DRC and LVS | clean | 0 DRC markers (main rules and density), LVS 28 of 28; kit LVS deck with black-box SRAMs and pads: match | 0 DRC markers (main rules and density), LVS 28 of 28; the kit's main, extra and recommended rules on the fill, slit, TRANS, TopMetal2 and pad-opening layers: no counted marker (108 Pad.fR markers noted); the kit's LVS deck not run | signoff drc, lvs |
| spare groups | about 120, about 1.5% of cell area, every cell within about 150 um | 161 groups, 2.38%, farthest cell 142.2 um, all tied, open and dont_touch | 161 groups, 2.38%, all tied, open and dont_touch | check-spares |
| revision bits | twelve tie pairs, values of 1.0 | IDCODE 0x4D570001 and ID 0x0D570103 | IDCODE 0x4D570001 and ID 0x0D570103 | check-revision; signoff bench and gatesim |
| decap | kept to the final database | 15,639 cells, 157,842 um2, 0.571 nF, all kept | 15,639 cells, all kept | check-decap |
| bond-out | that of release 1.0 | that of 1.0 | that of 1.0 | check-bondout |
| coded frames against an independent decoder | bit-exact | ffmpeg PCM identical on every coded frame | ffmpeg PCM identical on every coded frame (continuous integration) | make check-model |
| workload power at the typical corner | none before release 1.3, which must be at least 20% below release 1.2 in continuous operation and not above it in processing | 38.96 mW processing, 20.65 mW input, 30.90 mW in continuous operation (limit 50.85 mW); whole run not measured | 38.96 mW processing; input window and continuous operation not measured (`check-power-input` did not finish in this pass) | signoff power, with `-D power_window=` for the windows |

## RTL freeze

The RTL is frozen at `MAX_ORDER` 80. The changes since release 1.0 are the revision
wrapper of release 1.1 (`dst_rev_bit`, twelve tie pairs for IDCODE bits 31:28 and the ID
register's bits 7:0, values unchanged) and the specification change of release 1.2
(ERROR_COUNT saturates at 0xFFFFFF, revision 2), which is made in the layout by a
metal-only patch of the 1.1 database. Release 1.3 moves the revision to 3 (IDCODE
0x3D570001, ID 0x0D570102), for design review finding DR31, in a new layout, and adds the
clock gates of the specification's table of clock gates, for the power breakdown of
runs/power_1_2.rst; the function does not change. Release 1.4 mends three faults, each
with a unit test that failed before the mend: the filter's bank-load counters at
`MAX_ORDER` 127 and 128 (no change at 80), the MBIST start toggle at the falling edge of
`tck` in Update-DR, and MBIST done one cycle after the last fail update; it moves the
revision to 4 (IDCODE 0x4D570001, ID 0x0D570103) in a new layout. The outline is that of
release 1.0, a die of 3258.36 x 3258.36 um (10.617 mm2) with the core from (363.84,
362.88) to (2894.40, 2895.48) um, now fixed rather than sized from the netlist;
`scripts/outline.py` writes it and fails unless the synthesized netlist without its
buffers fills it to 54% within a point (54.05% at the floorplan in the release 1.1 pass).
The specification gives the figures in its section on RTL freeze. An RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed, with the checks that show it: - specification (doc/), reference model and its own
decoder, checked against ffmpeg's DST decoder; - RTL of every unit, frozen as above; - the
chip testbench: seven runs, the mixed run among them, passing on the RTL and, from random
and all-ones starts, on the synthesized and final netlists, with the coverage and mutant
bars met outside a release, and a fault test in which MBIST finds a planted fault at one
macro of each kind; - constraints for the four modes, with timing met in every mode and
corner after extraction; - the flow from synthesis to a GDS with seal ring and fill, with
an ECO stage on the routed database, each stage saving its database and rerunning only
when its inputs change; one `make signoff` from a clean checkout of the release 1.0 commit
builds and checks it all and gives SIGNOFF PASS; - scan: eight chains by placement, lockup
latches between domains, the chain and pin map, and the shift simulation through every
chain of the final netlist; - the hand-off views listed in the integration notes, section
Hand-off views, built by `make views`; - the project's own checks in `make signoff`, each
seen once to fail on a bad input (`make check-cases`).

Closed for release 1.1 (runs/release_1_1.rst): the spare groups, the revision tie pairs,
the decap, the no-fill markers, the supply pad names and the bond-out of 1.0, each with
its own check, and one clean `make signoff` of cbd10fc to SIGNOFF PASS with every own
check passing. Two clean passes before it failed (789c227 on grid, ir, parasitics,
electrical and two own checks; baadc06 on the reach of the spare groups only), and the
record gives each cause and fix. The spare groups number 158 and take 2.15% of the cell
area, against about 120 and 1.5% in the plan, because the reach of 150 um is held on every
row of the core: the clock tree and hold repair put cells into rows that are empty at
global placement, and the second pass failed on such cells.

Closed for release 1.2 (runs/release_1_2.rst): the fingerprint of the delivered 1.1 files
and a rebuild of the 1.1 base from its commit that matches it; the kit's Liberty timing of
1.1 (four hold misses, which the patch mends); the specification, RTL and testbench
change, with the register block's unit testbench for the saturation; the patch script,
with every unused spare, the spare flops among them, left tied, open and dont_touch; its
routing with every other net held; the GDS with only metal and via masks changed and the
two-port SRAM masters carrying the kit's labels; `signoff run` with the kit's Liberty and
a `[frozen]` table against the base; the own checks made or changed for it (fingerprint,
GDS comparison, kit masters, revision from the RTL, spares against the patch's list, unit
testbenches, views read back), each seen to fail on a bad input; and one clean `make
signoff` of 5e9a476 to SIGNOFF PASS with every own check passing. The kit's LVS deck, with
the SRAMs and pads as black boxes, matched on the 1.1 views and on the release 1.2 views.

Open for release 1.2:
- the kit's LVS deck judges the standard cells and decap only; the pads and SRAMs are
  black boxes, whose insides it cannot take as the kit ships them;
- the metal fill is made again over the whole die, not only near the new wires, so every
  metal fill mask changes;
- the merged SRAM cells keep their duplicated placements of identical via and leaf cells
  from the two files of each pair (they change no drawn area), and releases 1.0 and 1.1
  keep the 256 extra labels in each two-port master.

Closed in preparing release 1.3: revision 3 in the specification, the RTL's tie pairs and
the benches; the full flow from the RTL with the kit's Liberty in every stage
(runs/revision_3_flow.rst); sign-off's power windowed on the processing phase, with the
input window and the whole run as variants; and the power of release 1.2 in both windows,
by unit, class and register group, with the plan of clock gates (runs/power_1_2.rst).

Closed for release 1.3 (runs/release_1_3.rst): the 271 clock gates in the RTL, with the
specification's table of every gate and the idle-hold reasons proved on the RTL (`make
check-idle-hold`, each proof failing on a weakened enable); the unit benches and the chip
testbench passing on the gated RTL; the mixed run added to the chip testbench, which
catches the one survivor that the ports can show, with probe runs for the others and a
proof for mutant 91 (`make check-survivors`); the clock tree built with small leaf buffers
(runs/clock_tree_1_3.rst), with far sinks grouped under buffers of their own, far-reaching
clock nets driven by sg13g2_buf_16 under every gate, and the port registers brought to
their clock's mean arrival in the clock-tree stage; the scan order of
runs/scan_order_1_3.rst; the clock-gate enable timing in every mode at the slow and fast
corners; the continuous-operation power script with its bad inputs; and the second clean
`make signoff`, of 9e931ea, whose sign-off passed every check at e58aa70 with every own
check passing (the floorplan check after 9e18ce5, routing, spares, decap, revision,
keep-out, IR in three modes, scan shift, reset, MBIST fault, bond-out, unit, views, gate
enable timing, idle-hold proofs, survivor proof and continuous power). On that build `make
check-cases` saw every own check fail on its bad input, the kit's LVS deck with black-box
SRAMs and pads matched the views, and `make fingerprint` took the fingerprint of the 1.3
files (flow/fingerprint_1_3.txt, not compared). Continuous-operation power fell from 63.56
to 30.94 mW and processing-window power from 69.02 to 38.90 mW, with the kit's Liberty at
the typical corner on the same workload. The first clean pass (0e63f8a) failed sign-off's
clock check on two items; its record stays in the same file.

Closed in the fourth pass of release 1.3 (runs/release_1_3.rst, sections Third pass and
Fourth pass): the clock-tree stage's query of port registers follows an output pad's data
and enable pins back through combinational cells and an input pad forward, so it finds the
scan outputs behind their AND gate and the TAP's `tdo_en` (ac88954); a falling-edge port
register's own inverter moves to an earlier net of its clock instead of a new buffer; the
ECO stage buffers a driver that has no stronger size (0b59a27); scan stitching regroups a
chain's flops in one list of entries, with the same chains, pin map and database as before
on the release build's placement (569af31); and the clean `make signoff` of 0b59a27, which
ended SIGNOFF PASS with every own check passing. Every port register is within 0.33 ns of
its clock's mean at sign-off at the slow corner (scan ports 0.086 ns and `tck` ports 0.327
ns, from 0.517 and 0.656 ns in the second pass). On that build `make check-cases` saw every
own check fail on its bad input, the kit's LVS deck with black-box SRAMs and pads matched
the views, and `make fingerprint` took the fingerprint of the 1.3 files (not compared).

Open for release 1.3:
- `signoff run --release` fails its mutant bar: at a release only the chip testbench
  counts, and it catches 25 of 30 (83.3%) of the gated RTL's draw against 85%, because
  mutant 14 is caught only by the fault test and mutants 16, 20, 25 and 29 showed at no
  port in any probe (runs/release_1_3.rst, section Survivors); the chip testbench is held
  and the design is not changed to remove them;
- the filter's bank gates still set the clock skew (1.70 ns at the slow corner at global
  route, from 2.51 ns in the first pass), since the tree builder builds each gated branch
  on its own;
- the fingerprint of the 1.3 files is taken by `make fingerprint`, not compared.

Closed for release 1.4 (runs/release_1_4.rst): the filter's bank-load counters sized by
`$clog2(WORDS + 1)`, with the filter's unit testbench bounded and run at `MAX_ORDER` 128
and 127 through the bank loads, pass 1 and the tables in `make check-unit`; the MBIST
start toggle on the falling edge of `tck` in Update-DR, kept out of the scan chains, with
the TAP and MBIST unit testbenches stopping `tck` low in Update-DR; MBIST done one `clk`
cycle after the last update of fail and the fail map, with the MBIST unit testbench
checking the status in the cycle before done; each of these tests failed on the RTL before
its mend. Also revision 4, the clock-tree stage's register search past the tree builder's
dummy loads, the chip testbench's enable race allowing for the `clk` phase of its trials,
and the clean `make signoff` of 4efeca1 to SIGNOFF PASS with every own check passing. On
that build the kit's LVS deck with black-box SRAMs and pads matched the views. The interface and
the specification state ten behaviours exactly where they were loose or wrong (the plain
frame's schedule, a ring command during a response, the ring response's timing, deadline
errors and `out_error`, the ORDER and cycle registers, the byte after `out_ready` falls,
and the first port change after a reset); the design did not change for them.

Open for release 1.4:
- `signoff run --release` was not run on this build. `make signoff`'s mutant check gives
  83.3% (25 of 30) by the chip testbench alone, with the survivors of release 1.3, which
  is under the release bar of 85% on which release 1.3's release run failed;
- `make check-cases`, `make fingerprint`, the whole-run power and the stage timing script
  were not run on this build; the own checks are those of release 1.3 and the filter's
  unit test, which was seen to fail on the RTL before its mend;
- the filter's unit test in `make check-unit` stops after the tables at `MAX_ORDER` 127 and
  128; whole frames at both orders, with both pass 2 runs, passed once by hand (47 and 29
  minutes in Icarus), as did the solver's unit bench at both orders and the correlator's
  with its lag count set to 127 and 128, none of them in a make target.

Closed for release 1.5 (runs/release_1_5.rst): the fill script's GatPoly fill over
Activ fill with its end cap, its metal fill without narrow necks, and the core ring's 5
um spacing; `make check-kit-drc`, the kit's main, extra and recommended rules on the fill,
no-fill, slit, TRANS, TopMetal2 and pad-opening layers of the whole chip, passing on the
1.5 layout; the floorplan check's TopMetal2 spacing beside the wide supply lines, 5.00 um
at the least on the 1.5 floorplan; each new check seen to fail on its bad input (by hand;
`make check-cases` was not run).

Open for release 1.5:
- the own checks of input-window and continuous power, gate enable timing, unit benches,
  idle-hold proofs and survivor proofs did not finish on this build;
- `make signoff` was not run as one command; the flow, sign-off and the own checks ran
  as separate commands on one build, and `make check-cases`, `make fingerprint`, the
  kit's LVS deck and `signoff run --release` were not run on it;
- release 1.5 reads the IDCODE and ID of release 1.4 (revision 4), since only fill and
  the core ring differ and its chains are those of 1.4 in length; its chain map must be
  used with its own views.

Open: signoff/pending is empty; the release runs of 1.0, 1.1 and 1.2 passed, that of 1.3
fails its mutant bar, and those of 1.4 and 1.5 were not run. These were not run or are not
judged:
- the kit's extra and recommended DRC rules, which sign-off leaves out of a design of
  over 10,000 cells, as at a release (one part of the extra rules ran over an hour on
  this die), except on the fill, no-fill, slit, TRANS, TopMetal2 and pad-opening layers,
  where `make check-kit-drc` runs them from release 1.5 on; the kit's Pad.fR, which its
  bond pad breaks against its I/O cell, is noted there and not counted, as in sign-off;
- the fault test counts for the mutant bar only outside a release, because sign-off
  counts an extra bench neither at a release nor in gatesim; its netlist run is the
  project's `check-mbist-faults`, which models the kit's sequential primitives itself
  (Inesite-DST specification, section MBIST);
- no ATPG patterns and no fault coverage are produced, and capture is timed but no
  capture pattern is simulated.

A fault of OpenROAD's extraction, which sign-off also runs, is worked round in the flow.
Where several wire ends of a net meet, the extraction can drop the junction, depending on
the order in which the net's paths are stored, and then reports the net as partly
extracted (found by sign-off's parasitics check on the first 1.1 pass, and traced to the
order by analysis). The ECO stage writes such a net's paths again in another order until
extraction reaches every pin (two nets in the release pass), and the shapes stay as
routed. Any later step that routes the database again must repeat that loop.

Known issues of delivered releases, found by the kit's decks outside sign-off:
- the GDS of releases 1.0 to 1.4 breaks GFil.j, since every Activ fill square lies under
  a GatPoly fill square of the same size, and the kit's minimum metal fill width across
  steps of the metal fill (M2Fil.a1 to M5Fil.a1 were found in the 1.4 layout);
- dst_chip:drc:rule/TM2.bR in releases 1.0 to 1.4: the core ring's two 10 um TopMetal2
  lines run 3 um apart along the south and north edges of the core, two places, against
  5 um; the kit's deck does not find two wide lines side by side, so sign-off's drc could
  not show it;
- release 1.5 mends all three in a new layout; the masks of releases 1.0 to 1.4 keep them.

Known weaknesses, found by analysis and not by a failing check:
- the clock-tree stage's query of port registers stops eight cells from a pad, buffers
  and delay cells counted, so a register beyond is not moved; it then warns (FLW-0893
  back from an output, FLW-0894 forward from an input, added after release 1.3), and
  neither warning appears in the clock-tree stage of release 1.3 or with the stage timing
  script on its final database, where the last port register is found at the eighth cell;
- the falling-edge `tdo` and `tdo_en` registers stay about 0.19 ns late at the clock tree
  and 0.33 ns at sign-off (slow corner) in the third and fourth passes of release 1.3, and
  0.21 and 0.32 ns in release 1.4, set by the `tck` pad's slow falling edge;
- the chip testbench's enable race expects an MBIST start accepted one core period plus 3
  to 9 ns before the last accepted offset, because the trials start at different `clk`
  phases; a start refused within that core period of the threshold would pass it;
- the hold repair after the clock tree stopped short on the scan input path to one chain
  head in release 1.4 (RSZ-0064, -0.80 ns), and the repair at global route mended it; the
  flow relies on that second repair;
- hold repair can leave a delay cell at the start of a long wire, which the ECO stage then
  buffers (one in the fourth pass), rather than hold repair avoiding it;
- releases 1.0 and 1.1 read the same IDCODE (0x1D570001) and ID (0x0D570100), although
  their placements and scan chain orders differ, so a tester cannot tell their dies apart
  and must not load patterns made for one into the other; release 1.2 reads revision 2 and
  the base of release 1.3 revision 3;
- the netlist views of releases 1.0 and 1.1 leave out the antenna diodes, so a reader of
  those views drops the parasitics of the nets that hold one (found again on the 1.2
  views, where that read -0.0138 ns of hold against sign-off's +0.029 ns; the 1.2 netlist
  view keeps the diodes, and `check-views` fails without them);
- the metal patch's spare choice passes over spares whose output pin lies under other
  nets' Metal2 along its whole length, and the held-net routing relies on the router
  extending a special segment by half its width; both were found by failing routes, and
  a later OpenROAD may need them again;
- on the gated RTL, with the mixed run in the chip testbench and the fault test beside it,
  four mutants of the draw over all modules survive, 16 (the acf RAM's blocking during
  MBIST), 20 (the coder's bit counter's top bit), 25 (the filter's FLUSH2 state in the
  symbol read) and 29 (the coder's `bits_final`), and two in control logic, 91 (`ob_last1`
  without reset) and 110 (the table request without reset); 91 is proved to change no
  coder output while `out_valid` is high (`make check-survivors`), and the others, with 14
  (ring RAM 2's BIST port select, which only the fault test catches), were probed in a
  copy of the RTL with random receiver stalls from a frame's first byte to its last, MBIST
  starts refused through a frame, a frame after MBIST and core resets in the analysis and
  in pass 2, and no port showed them; a fault-free ring RAM passes its march whether or
  not it takes part, and the framer writes every ring word before it is read, which covers
  14, and the other reasons are in runs/release_1_3.rst; before the gates, mutants 13 and
  90, the same BIST port select, were caught only by the fault test;
- the chip bench cannot reach ERROR_COUNT's saturation (2^24 deadline errors), so a
  mistake in the saturation compare or in the clear while saturated would pass it, and
  the netlist's equivalence with the RTL would carry the mistake; the register block's
  unit testbench in `make signoff` catches both (two bad copies of the RTL in `make
  check-cases`), and no mutant of sign-off's draw fell in that code;
- the seven runs of the chip testbench take 71 s of simulation on this machine (workload
  39.4 s, deadline 14.5 s, mixed 11.5 s, resets 2.7 s, mbist 1.4 s, ring 1.1 s, tap 0.1 s)
  against the budget of 40 s, and 94 s in the sign-off of release 1.4 beside the own
  checks, so sign-off's netlist simulations and mutants take longer than planned;
- mutant 23 is caught only because the second workload frame's data put a coder stall
  within two symbols of the window that shows it, so a change of pipeline depth or
  output buffering can move it out;
- the IR check takes the supply path outside the core-side pins of the supply pads as
  ideal (package, bond wires, bond pads and the metal inside each pad cell), models each
  pad cell's supply pin as one node, uses average power per mode at the typical corner
  from the nominal extraction, and leaves out dynamic drop, decoupling, the I/O supplies
  and electromigration;
- the floorplan check cannot read routed wires in this OpenROAD's Tcl and says which
  checks stand in for it.

## Using the repository

Tools: the `signoff` command (the project's sign-off, installed on the machine),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3
and ffmpeg (Debian package) for the model check.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, then the bench with coverage and mutants beside the flow through placement, the floorplan check and the early sign-off on the placement |
| `make check-model` | model round trip and the comparison with ffmpeg |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow from the RTL to each stage's database, with the kit's Liberty in every stage |
| `make views` | all of the above and the hand-off views, whose SRAM and pad masters are compared with the kit's GDS |
| `make signoff` | all of the above, `signoff run` on the final database, then the project's own checks |
| `make stage-timing TIMING_STAGE=grt` | setup, hold and clock tree figures of a stage's database in every mode at the slow and fast corners and in func at typical: the worst clock-pin slew under each kind of gate, each port register's offset from its clock's mean arrival and the output port's slack against `out_clk` (`make -j3` runs three sessions at once) |
| `make power-windows`, `make power-plan` | sign-off's power and IR in the processing and input windows and over the whole run, then the power by unit, class and register group, the register groups' load fractions and the gate plan's expected saving |
| `make fingerprint` | the fingerprint of the final database and GDS, for a later metal-only revision |
| `make check-idle-hold`, `make idle-hold-cases` | the proofs that the filter's, solver's and packer's idle-hold registers are never read while held (SymbiYosys), and the weakened enables that must fail them |
| `make check-survivors`, `make survivor-cases` | the proof that mutant 91 (`ob_last1` left out of the reset) changes no coder output while `out_valid` is high (SymbiYosys), and a coder copy whose stale `ob_last1` reaches `out_last`, which must fail it |
| `make gate-timing TIMING_STAGE=grt`, `make check-gate-timing` | setup and hold at every clock gate's enable pin in the four modes at the slow and fast corners, on a stage's database or on the final one with the extracted views |
| `make check-power-input`, `make check-continuous-power`, `make power-cases` | sign-off's power in the input window, the continuous-operation power from it and the processing window (at most 50.85 mW), and the script's bad inputs |
| `make gate-activity` | each clock gate's on fraction in the input and processing windows of the workload run on the RTL |
| `make power-release` | the release's power by unit, class and register group in both windows, and each planned gate's measured saving against the plan |
| `make check-views` | the views read back in the four modes at three corners with the Liberty of sign-off |
| `make check-cases` | each own check on the bad input that must fail it |
| `make check-floorplan` | holds the placed design to the floorplan, the fixed outline and the scan targets |
| `make check-spares`, `check-revision`, `check-decap`, `check-bondout` | the spare groups, the revision tie pairs, the decap cells and the bond-out of release 1.0, on the final database and views |
| `make kit-lvs` | the kit's KLayout LVS deck on the GDS and SPICE netlist views (one thread, hours on this chip, no result) |
| `make kit-lvs-blackbox` | the same deck with the SRAMs and pads as black boxes on both sides (about 50 minutes on one thread) |
| `make early` | `signoff run --early` on the placed database |
| `make unit`, `make check-unit` | unit testbenches of the TAP, register block, ring interface and MBIST, and the filter's at `MAX_ORDER` 128 and 127 through its bank loads, pass 1 and tables (about 25 minutes) |
| `make cases` | regenerates tests/cases from the model |

`build/` may be a link to a folder outside the checkout. Each flow stage is redone
when the hash of its inputs changes. `make signoff` took 2 hours 40 minutes on a clean
checkout of 2aa7b25 at eight threads (109 minutes to the views, then `signoff run` for
50 minutes with the project's own checks beside it on four threads of their own).
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv from such a run. The release
1.1 pass of cbd10fc took 2 hours 32 minutes (95 minutes to the views) beside another run
of eight threads for its first half hour. The release 1.2 pass of 5e9a476 took 2 hours 26
minutes at eight threads from an empty build folder: 92 minutes for the base, 4 for the
patch, 5 for the GDS, 3 for the views and synthesis, and 42 for `signoff run` with the own
checks beside it. The revision 3 flow from an empty build folder reached global routing
in 39 minutes at eight threads (runs/revision_3_flow.rst). The release 1.3 pass reached the
GDS stage in 85 minutes at eight threads, and after the fill script's fix the GDS, views
and `signoff run` with the own checks took 82 minutes more. `make views` writes the
hand-off views listed in the integration notes, section Hand-off views, and compares their
SRAM and pad masters with the kit's GDS.
