# Inesite-DST

Inesite-DST is a six-channel DSD lossless encoder in IHP SG13G2. It samples six
one-bit DSD lines at 2.8224 MHz, buffers each channel in its own SRAM ring, and for
every frame of 37,632 bits per channel computes an autocorrelation, solves a
fixed-point Levinson-Durbin recursion for a prediction filter of up to `MAX_ORDER`
taps (80), builds a probability table per channel and arithmetic-codes all six
channels into one Direct Stream Transfer frame (ISO/IEC 14496-3, lossless coding of
oversampled audio). Frames leave on an 8-bit port with a forwarded clock at a
quarter of the 101.6064 MHz core clock. The chip is one flat level, `dst_chip`, with
ten SRAM macros in a 72-pad ring. The design is not signed off.

![placement](runs/place_small.png)

The placement above is from the run in runs/max_order_80.rst (commit bdca7f0).

## Targets and results

Figures come from commit 62d461a for the bench and bdca7f0 for the flow, as the
run column says. "Not run" means that the stage producing the figure does not
exist yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed, ideal clocks | 9.8419 ns | worst slack +0.53 ns (clk period_min 8.64 ns) | runs/max_order_80.rst |
| setup and hold in func, shift, capture, mbist, slow and fast, extracted | met | not run (no clock tree or routing yet) | |
| frame processing (`frame_cycles`) | under 1,000,000 cycles | 758,880 | bench, workload |
| MBIST March C- on ten macros (`mbist_cycles`) | under 50,000 cycles | 20,511 | bench, mbist |
| cells | about 32,000 (ceiling 64,000, 96,000 synthesized) | 52,159 without buffers at `MAX_ORDER` 80 | runs/max_order_80.rst |
| core utilization at the floorplan | 54% | 54.05% (47% after placement removes synthesis buffers) | check_floorplan |
| keep-out 250 x 250 um, no cells or wires below TopMetal1 | clear | clear at placement; final GDS not built | check_floorplan |
| eight scan chains within one flop | 1 flop | 1,654 to 1,655 flops | check_floorplan |
| scan-data wirelength | under 8% | not run | |
| hold buffers | under 8% of cell area | not run | |
| static IR drop, each mode at 1.25 times | 2% (1.6% on the workload) | not run | |
| DRC and LVS | clean | not run | |
| coded frames against an independent decoder | bit-exact | ffmpeg PCM identical on every coded frame | make check-model |

## Closed and open

Closed, with the checks that show it:
- specification (doc/), reference model and its own decoder, checked against ffmpeg's DST decoder;
- RTL of every unit, the chip top with 72 pads, wrappers for all ten macros;
- the chip testbench: all eight runs pass under `signoff run --only lock,design,bench`;
- constraints for the four modes, with the early sign-off run passing on the placed database;
- the flow through detailed placement with scan stitched in eight chains, and the
  floorplan check.

Open:
- mutants: 24 to 25 of 30 caught against a bar of 26 (signoff/pending lists it);
- coverage is not measured yet (from RTL freeze on);
- clock tree, routing, GDS with seal ring and fill, the full `signoff run` in every
  mode, and the project's own checks that need a routed design (scan shift through
  every chain on the final netlist, IR per mode, hold-buffer area, scan wirelength,
  fill inside the keep-out);
- the outline is sized from the synthesized netlist including synthesis buffers,
  so placed utilization is 47%; RTL freeze is not declared.

## Using the repository

Tools: the `signoff` command (the project's sign-off, installed on the machine),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3
and ffmpeg (Debian package) for the model check.

| command | what it does |
|---|---|
| `make ci` | the test command: model check, bench and mutants, placement, floorplan check, early sign-off |
| `make check-model` | model round trip and the comparison with ffmpeg |
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, power grid, scan, placement into build/dst_chip/ |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture` | placement pictures for runs/ |
| `make unit` | unit testbenches of the TAP, ring interface and MBIST |
| `make cases` | regenerates tests/cases from the model |

`build/` may be a link to a folder outside the checkout. Each flow stage is redone
when the hash of its inputs changes.
