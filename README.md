# Inesite-DST

Inesite-DST is a six-channel DSD lossless encoder in IHP SG13G2. It samples six
one-bit DSD lines at 2.8224 MHz, buffers each channel in its own SRAM ring, and for
every frame of 37,632 bits per channel computes an autocorrelation, solves a
fixed-point Levinson-Durbin recursion for a prediction filter of up to `MAX_ORDER`
taps (80), builds a probability table per channel and arithmetic-codes all six
channels into one Direct Stream Transfer frame (ISO/IEC 14496-3, lossless coding of
oversampled audio). Frames leave on an 8-bit port with a forwarded clock at a
quarter of the 101.6064 MHz core clock. The chip is one flat level, `dst_chip`, with
ten SRAM macros in a 72-pad ring, built to a GDS with seal ring and fill. The design
is not signed off. The last full run of `make signoff`, from a clean checkout of
942128a, ended SIGNOFF OPEN. The current commit changes the outline to a square die,
the repair and ECO judgement, the fill and the hand-off views. Its layout has been
built from an empty build folder to the views (run "Square die", runs/square_die.rst),
and `signoff run` has judged only its electrical and routing groups so far.

![layout](runs/clean_pass_small.png)

The layout above is the final GDS of runs/clean_pass.rst (TopMetal grid, Metal5 over
the macros, pads and seal ring).

## Targets and results

Figures marked (S) come from run "Square die" (runs/square_die.rst): the flow of commit
971eaee built from an empty build folder in the working checkout at eight threads, in
stages (`make route`, `make finish`, `make views`), then `signoff run --only
electrical,goals,routing`. All other figures come from the full pass of `make signoff`
on a clean checkout of 942128a (runs/clean_pass.rst), on the earlier 3249.60 x 3258.36 um
outline, and have not yet been repeated on the square die. "signoff" means `signoff run
signoff/dst_chip.toml`; the other checks are the project's own.

| target | limit | measured | check |
|---|---|---|---|
| core clock, extracted, four modes, slow, typical and fast | 9.8419 ns | setup +0.580 ns, hold +0.022 ns (worst over modes and corners); (S) the ECO stage's own figures at sign-off's RC scaling: setup +0.662 ns slow, hold +0.032 ns fast | signoff slack; (S) flow figures |
| frame processing (`frame_cycles`) | under 1,000,000 cycles | 758,881 | bench, workload |
| MBIST March C- on ten macros (`mbist_cycles`) | under 50,000 cycles | 20,521, and passing on the final netlist | bench, mbist; signoff gatesim |
| bench and coverage | 90% of lines and branches | 98.6% of lines, 96.4% of branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| final netlist against synthesis and against the RTL | proved | equal, scan compared with `scan_en` low | signoff equiv, rtl |
| core utilization, fixed at RTL freeze | 54% | (S) 54.07% at the floorplan | check-floorplan |
| die area and square die | 10.55 to 10.62 mm2, sides within 0.01 um | (S) 3258.36 x 3258.36 um, 10.617 mm2 (from scripts/outline.py; signoff's size figures not yet run on it) | scripts/outline.py |
| cells | about 52,000 logic cells at `MAX_ORDER` 80 (first estimate 32,000; ceiling 64,000) | (S) `logic_cells` 51,911 (109,300 synthesized cells with buffers); 62,254 counted by scripts/outline.py, which adds the floorplan's tie cells | signoff size |
| keep-out 250 x 250 um, nothing below TopMetal1 | clear | clear in the database and in the filled GDS | check-final, check-keepout-gds |
| eight scan chains within one flop | 1 flop | 1,654 to 1,655 flops, shift simulation passes through every chain | check-scan |
| scan-data wirelength | under 8% | 7.00% | check-routed |
| hold buffers | under 8% of cell area | 4.89%; (S) 4.86% in the ECO stage's figures | check-routed |
| static IR drop per rail at 1.25 times each mode | 2% | with sources at the supply pads' core-side pins and extracted parasitics, (S) VDD 1.071% (functional peak), 1.160% (MBIST), VSS 0.854% and 0.934%; shift not run on the square die (0.962% on the clean-pass database) | check-ir |
| signal wires on TopMetal1 and TopMetal2 | 0 um each | (S) 0 um and 0 um | signoff routing |
| slew, capacitance, fanout | Liberty and SDC limits | (S) pass, 37 of 38 items, the 38th being the electrical pending row that now catches nothing (removed) | signoff electrical |
| DRC and LVS | clean | LVS clean and DRC clean but for metal density on the clean pass; (S) the new fill prints Metal2 43.7% global, every 800 um window of Metal1 to Metal5 between 39.0% and 53.7%; DRC and LVS not yet run on it | signoff drc, lvs |
| coded frames against an independent decoder | bit-exact | ffmpeg PCM identical on every coded frame | make check-model |

## RTL freeze

The RTL is frozen at `MAX_ORDER` 80. `scripts/outline.py` counts 62,254 cells in the
synthesized scan netlist without the synthesis buffers, and from their area and the
macros' it sizes a square die of 3258.36 x 3258.36 um (10.617 mm2) with the core from
(363.84, 362.88) to (2894.40, 2895.48) um on its site and row grids, 54% utilization
outside the keep-out (54.07% measured at the floorplan). The specification
gives the same figures in its section on RTL freeze. An RTL change now needs a reason
from a report, a review finding or a failing test, named in its commit.

## Closed and open

Closed, with the checks that show it:
- specification (doc/), reference model and its own decoder, checked against ffmpeg's DST decoder;
- RTL of every unit, frozen as above;
- the chip testbench: six runs in 38.7 s of simulation in that run (budget 40 s), passing on the RTL and,
  from random and all-ones starts, on the synthesized and final netlists, with the
  coverage and mutant bars met;
- constraints for the four modes, with timing met in every mode and corner after extraction;
- the flow from synthesis to a GDS with seal ring and fill, with an ECO stage on the
  routed database, each stage saving its database and rerunning only when its inputs
  change; one `make signoff` from a clean checkout builds and checks it all;
- scan: eight chains by placement, lockup latches between domains, the chain and pin
  map, and the shift simulation through every chain of the final netlist;
- the project's own checks in `make signoff`, each seen once to fail on a bad input
  (`make check-cases`).

Open (signoff/pending gives each with its figure):
- the square-die layout has not had a full `signoff run` nor the project's own checks
  (IR, scan shift, reset, routed checks, `make check-cases`); its DRC and LVS in
  particular are unknown. An earlier version of the new fill, run through sign-off's DRC
  on the clean-pass GDS, met every density rule but drew off-grid and acute Metal2 and
  Metal4 fill shapes and 6,583 Metal2 fill shapes over the 5 um width limit; the
  committed fill removes such shapes, which no DRC run has yet confirmed;
- the kit's extra DRC rules were left out of the full pass (`extra_rules = false`),
  because one part of them ran over an hour on this die.

Known weaknesses, found by analysis and not by a failing check:
- four mutants survive the chip bench and its fault bench: 15, the single-port
  wrapper's request blocking during MBIST, changes the macro enable only while a request
  is pending, and an MBIST start is accepted only with the encoder idle; 22, the coder's
  bit counter's top bit, needs a frame of 2^19 coded bits; 27, the filter's FLUSH2 state
  in the symbol read, feeds symbols to a coder that is not coding; 112, the table request
  without reset, adds one table read during reset. Mutants 13 and 90, the ring RAM
  wrapper's BIST port select, are caught only by the fault bench, whose run counts for
  the mutant bar but not at a release (27 of 30 and 19 of 20 with it, 26 and 18
  without, in a sign-off run of the bench groups on the clean-pass build);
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
| `make ci` | the test command: model check, then the bench with coverage and mutants beside the flow through placement, the floorplan check and the early sign-off |
| `make check-model` | model round trip and the comparison with ffmpeg |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, power grid, scan, placement into build/dst_chip/ |
| `make views` | clock tree, routing, the ECO stage, fill, GDS with seal ring, and the hand-off views |
| `make signoff` | all of the above, `signoff run` on the final database, then the project's own checks |
| `make check-cases` | each own check on the bad input that must fail it |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make unit` | unit testbenches of the TAP, ring interface and MBIST |
| `make cases` | regenerates tests/cases from the model |

`build/` may be a link to a folder outside the checkout. Each flow stage is redone
when the hash of its inputs changes. `make signoff` took 2 hours 39 minutes on a clean
checkout of 942128a at eight threads; it now runs the project's own checks beside
`signoff run`, on four threads of their own. The square-die flow took about 100 minutes
from an empty build folder to the views. `make ci` took about 20 minutes on a clean
checkout of 971eaee. `make views` writes the hand-off views of doc/integration.rst,
section Hand-off views.
