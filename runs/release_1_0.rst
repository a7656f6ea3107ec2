Release 1.0
===========

Release 1.0 is the build of :doc:`closure_pass`: ``make signoff`` from a clean checkout of
2aa7b25 with an empty build folder, which ended SIGNOFF PASS with every own check
passing. The checkout was then brought to commit c9fa8ba, whose changes after
2aa7b25 touch no input of a flow stage (the Makefile's own-check targets, the scan shift
runner, the MBIST fault test, documents and run records), and on that build were run:

* ``signoff run signoff/dst_chip.toml --release -j 8``,
* ``make views NUM_CORES=8``, which found every stage and view up to date and rebuilt
  nothing,
* ``make check-mbist-faults`` by hand, through its script, since the target came after
  2aa7b25, and
* ``make check-cases NUM_CORES=4``.

The tool's last line::

    SIGNOFF PASS dst_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every group passed, the record check among them (21 of 21 figures within 2% of
runs/signoff.csv, as recorded by :doc:`closure_pass`). The run took 55 minutes at eight
threads, DRC being the last group to end. The mutants group names 13 and 90 as survivors
at a release, where the fault test does not count (26 of 30 and 18 of 20 caught), and
the drc group notes that the kit's extra rules were not run and that 939 markers where a
bond pad meets its I/O cell were not counted.

Figures
-------

The figures are those of :doc:`closure_pass` and of runs/signoff.csv: setup +0.662 ns
and hold +0.032 ns worst over four modes and three corners, 51,911 logic cells, cell area
1.684 mm2, a die of 3258.36 um square, 4.42 m of signal wire on Metal2 to Metal5, 67.78 mW
on the workload, 0 DRC markers and LVS 28 of 28. At a release the fault test does not
count, so the mutant bars are met by the chip testbench alone (86.7% of all, 90% in
control logic).

Views
-----

All eighteen files of the integration notes, section Hand-off views, were built in
build/dst_chip/views. ``dst_chip.gds`` and ``dst_chip.v`` equal the GDS and netlist that
sign-off judged (compared byte for byte). The views were read back in OpenROAD: the LEF
gives a 3258.36 um square macro with 52 pins, each Liberty corner one cell, and the
netlist with each mode's SDC and the SPEF of each corner read without error in all
twelve combinations. With the clocks propagated, as sign-off does, ``func`` gave +0.671
ns of setup at the slow corner and +0.032 ns of hold at the fast corner.

Own checks on bad inputs
------------------------

``make check-cases`` passed in 24 minutes: each own check failed on its bad input for the
stated reason, among them the rotated macro, Metal1 and fill in the keep-out, an unrouted
database, a flood of hold buffers, a scan branch without a pad, a broken activity table,
an all-toggle activity (VDD 6.53%), supply pads without a core-side pin, an unknown
``out_valid`` after reset, a chain cut after 0 flops, swapped pads in the pin map, an
LVS netlist without the I/O cells, and for the MBIST fault test a renamed macro and a
comparator that never sees a mismatch.

Not run
-------

The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells.
No ATPG and no capture pattern simulation.
