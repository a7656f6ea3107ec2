ECO trials on the routed database
=================================

The sign-off of :doc:`final_pass` failed the electrical check on a few long nets, on
three gated-clock root buffers with 16 loads and on the pad of ``tdo``. The ECO stage
(flow/eco.tcl) was tried on that run's routed database (same netlist as a clean build of
the flow, which was checked by comparing the final netlists) at four threads, with the
slow, typical and fast views loaded and parasitics extracted from the routed wires.
Figures here are OpenROAD's reading of its own extraction, not sign-off's.

First trial, stock repair
-------------------------

``repair_design`` with 20% slew and load margins inserted 44 buffers and resized 8 cells.
Its new nets had no extracted parasitics, so it sized them from wire-load models and put
``sg13g2_buf_1`` cells on long routed wires, one of them 208 um from where it was meant
to be after legalization::

    [INFO RSZ-0038] Inserted 44 buffers in 64 nets.
    [INFO FLW-0874] ECO: 92 limit misses before, 67 after
    scan_out_gate_1/B    2.507    3.454   -0.947 (VIOLATED)
    fanout39060/X        0.300    0.546   -0.246 (VIOLATED)

Extraction run in the same session as the router also rewrote the wires in memory, and
detailed routing stopped on them::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2326.56, 2317.14)
        end=(2326.67, 2317.27), layer Metal2 on net u_core.u_coef_ram.macro_dout\[2\]

Extraction for the ECO now runs in a session of its own (flow/eco_extract.tcl).

Second trial, upsizing
----------------------

Each driver of a net over a slew or load limit goes one step up in its cell family, which
keeps the net and its extracted load, and a load pin whose driver is already the
strongest of its family gets an ``sg13g2_buf_4`` beside it. The three clock buffers get a
copy beside them for half their loads.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack, slow (ns)
     - +0.904
     - +0.915
   * - hold slack, fast (ns)
     - +0.020
     - +0.031
   * - slew and load misses outside pad pins
     - 23
     - 0
   * - clock buffers over a fanout of 8
     - 3
     - 0
   * - cells changed
     -
     - 21 upsized, 3 load buffers, 3 clock buffer copies, 2 hold buffers
   * - nets routed again
     -
     - 58, with one round of antenna repair, 0 router violations

The 22 fanout lines left in OpenROAD's report count antenna diodes as loads, which
sign-off counts as capacitance only. The stage took 35 minutes at four threads, most of
it in the router's first passes, which rerun in full for any change.

Not judged here: sign-off itself, which the next full run gives
(:doc:`clean_pass`). No picture was kept, because the layout differs from the full
pass only in the cells listed above.
