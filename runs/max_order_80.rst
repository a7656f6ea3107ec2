Placement at MAX_ORDER 80
=========================

The chip was built from a clean build folder with ``make place`` at eight threads,
from commit bdca7f0 with the sign-off configuration's file paths of the next
commit. Synthesis to detailed placement took 14 minutes.

.. image:: max_order_80_place.png
   :width: 600

Green boxes are the macros in their three rows, red is the keep-out, orange the
scan flops and black the other cells. The logic gathers in the central column
and in front of the table, acf and coefficient RAMs, as the floorplan intends.

Figures
-------

The tool's lines::

    synth_stat         109312 cells, of which 57,153 buffers (sg13g2_buf_*)
    outline.mk         119525 cells (13261 flops as scan flops) of 1848948 um2, macros 2140194 um2
                       utilization outside the keep-out 53.92%
                       DIE_AREA 0 0 3448.80 3458.70, CORE_AREA 359.52 362.88 3089.28 3095.82
    detailed place     tns max 0.00, wns max 0.00, worst slack max 0.53
                       clk period_min = 8.64
                       hold -0.64 ns, u_core.u_levinson.tab_wdata[5] to u_core.u_table_ram macro (ideal clocks)
                       Design area 3491200 um^2 47% utilization
    check_floorplan    54.05% at the floorplan, keep-out clear, pads on their sides, macros R0/MX,
                       Metal1 to Metal5, 8 chains of 1654 to 1655 flops

.. list-table::
   :header-rows: 1

   * - figure
     - ``MAX_ORDER`` 100
     - ``MAX_ORDER`` 80
   * - cells without buffers
     - 64,010
     - 52,159
   * - scan flops
     - 15,373
     - 13,236
   * - die side (um)
     - 3,520
     - 3,449
   * - placed worst setup slack (ns)
     - +0.07
     - +0.53

Open points
-----------

The outline is sized from the synthesized netlist with its 57,153 synthesis
buffers, which placement removes, so the placed utilization is 47% of the core
rather than 54%. The outline is to be taken from the netlist without those
buffers before RTL freeze. Hold at the SRAM inputs (-0.64 ns with ideal clocks) is
left to hold repair after the clock tree. No clock tree, routing or sign-off
timing was run here.
