First synthesis at MAX_ORDER 100
================================

The whole chip was synthesized with the flow's settings (``ABC_AREA`` 1) and
placed through detailed placement at ``MAX_ORDER`` 100, with the RTL as it stood
before the correlator was cut to ``MAX_ORDER`` lags. The run's own lines::

    synthesized cells   134,334 (10 macros, 72 pads, 134,252 standard cells)
    buffers              70,242
    cells without buffers 64,010
    standard-cell area  1.845 mm2 before scan, 2.052 mm2 with scan flops and ties
    core / die          2801 x 2805 um / 3520 x 3530 um
    detailed place      tns max 0.00, wns max 0.00, worst slack max 0.07
    scan                15,373 scan flops in 8 chains of 1921 to 1922

The count is twice the planned 32,000 cells. The unit syntheses show where it
goes: the filter is 22,846 cells (six coefficient banks of 100 x 9 bits, 2,048
bin-counter flops and 88 clock gates), the correlator 14,654 with 128 lags, the
Levinson solver 4,534 and the coder 3,243, half of it a 32-entry symbol FIFO.

Decision
--------

The plan sets ``MAX_ORDER`` within 80 to 128 so that the chip comes nearest the
planned size. Every value in that range is above it, so ``MAX_ORDER`` is 80. The
correlator was also cut to ``MAX_ORDER`` lags, because lags above it fed nothing.
The next run, :doc:`max_order_80`, gives the count that follows.

What was not checked
--------------------

The run stopped at detailed placement. Hold is shown with ideal clocks only.
