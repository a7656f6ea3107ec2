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
is not signed off: the last full run of `make signoff`, from a clean checkout, ended
SIGNOFF OPEN, with every failure on the pending list (signoff/pending) and every one
of the project's own checks passing.

![layout](runs/clean_pass_small.png)

The layout above is the final GDS of runs/clean_pass.rst (TopMetal grid, Metal5 over
the macros, pads and seal ring).

## Targets and results

All figures come from one `make signoff` at eight threads on a clean checkout of
commit 942128a (runs/clean_pass.rst). Later commits change records, documents, the
project's own checks and their bad inputs only; the flow, RTL, testbench and sign-off
configuration are those of 942128a, and signoff/pending carries this run's figures. "signoff" means `signoff run signoff/dst_chip.toml`;
the other checks are the project's own, run by the same `make signoff`.

| target | limit | measured | check |
|---|---|---|---|
| core clock, extracted, four modes, slow, typical and fast | 9.8419 ns | setup +0.580 ns, hold +0.022 ns (worst over modes and corners) | signoff slack |
| frame processing (`frame_cycles`) | under 1,000,000 cycles | 758,881 | bench, workload |
| MBIST March C- on ten macros (`mbist_cycles`) | under 50,000 cycles | 20,521, and passing on the final netlist | bench, mbist; signoff gatesim |
| bench and coverage | 90% of lines and branches | 98.6% of lines, 96.4% of branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | signoff mutants |
| final netlist against synthesis and against the RTL | proved | equal, scan compared with `scan_en` low | signoff equiv, rtl |
| core utilization, fixed at RTL freeze | 54% | 54.07% at the floorplan | check-final |
| cells | about 32,000 (ceiling 64,000) | 62,254 at RTL freeze, `MAX_ORDER` 80 (above plan, see runs/max_order_80.rst) | scripts/outline.py |
| keep-out 250 x 250 um, nothing below TopMetal1 | clear | clear in the database and in the filled GDS | check-final, check-keepout-gds |
| eight scan chains within one flop | 1 flop | 1,654 to 1,655 flops, shift simulation passes through every chain | check-scan |
| scan-data wirelength | under 8% | 7.00% | check-routed |
| hold buffers | under 8% of cell area | 4.89% | check-routed |
| static IR drop per rail at 1.25 times each mode | 2% | 1.65% (functional peak), 1.61% (MBIST), 0.75% (shift), worst rail VDD | check-ir |
| signals on Metal1 to Metal5 | Metal5 | no signal wire above Metal5; the 48 signal ports are bond pads on TopMetal2 (open, limit misstated) | signoff routing |
| slew, capacitance, fanout | Liberty and SDC limits | fanout met; at the slow corner 2 pins over the slew limit and 11 nets over 300 fF; `tdo`'s pad at 10.25 pF against its 10 pF tables (open) | signoff electrical |
| DRC and LVS | clean | LVS clean; DRC clean but for the metal density of Metal2 to Metal4 in the central logic (open) | signoff drc, lvs |
| coded frames against an independent decoder | bit-exact | ffmpeg PCM identical on every coded frame | make check-model |

## RTL freeze

The RTL is frozen at `MAX_ORDER` 80. `scripts/outline.py` counts 62,254 cells in the
synthesized scan netlist without the synthesis buffers, and from their area and the
macros' it sizes the die to 3249.60 x 3258.36 um with the core from (359.52, 362.88)
to (2890.08, 2895.48) um, 54% utilization outside the keep-out. The specification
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
- electrical: the ECO stage judges limits on the nominal extraction, while sign-off's
  slow corner takes the capacitance 1.12 times, so 2 pins stay over the slew limit and
  11 nets over 300 fF at that corner; `tdo`'s pad sees the 10 pF board load plus
  0.25 pF of its own bond pad against the 10 pF that every three-state pad of the kit is
  characterized for, which has no fix in the kit;
- routing top layer: the locked limit counts the chip's ports, which are bond pads on
  TopMetal2, so a padded chip cannot meet it; this limit misstates the requirement,
  which is about signal wires;
- DRC density: metal fill cannot bring Metal2 to Metal4 to the kit's minimum density in
  the routed logic of the central column;
- the kit's extra DRC rules were left out of the final run (`extra_rules = false`, as at
  a release of this size), because one part of them ran over an hour on this die.

Known weaknesses, found by analysis and not by a failing check:
- six mutants survive the bench (13 and 90, the ring RAM wrapper's BIST port select,
  and 15, the single-port wrapper's request blocking during MBIST, change only macro
  accesses that a fault-free March run leaves without effect; 22, the coder's bit
  counter's top bit, needs a frame of 2^19 coded bits, more than a frame can hold;
  27, the filter's FLUSH2 state in the symbol read, feeds symbols to a coder that is
  not coding; 112, the table request without reset, adds one table read during reset);
- mutant 23 is caught only because the second workload frame's data put a coder stall
  within two symbols of the window that shows it, so a change of pipeline depth or
  output buffering can move it out;
- the IR script models pads as sources at the grid landings beside them, not the pad
  ring's own bus, and uses placement parasitics;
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
when the hash of its inputs changes. `make signoff` took 2 hours 39 minutes on a clean checkout
at eight threads (96 minutes to the GDS and views, the rest in `signoff run` and the
project's own checks). `make ci` took about 17 minutes on a clean checkout.
