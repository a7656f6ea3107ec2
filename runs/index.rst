Runs
====

Each row is a run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with ideal clocks before the clock tree, unless the record says
otherwise. Cells are counted without the synthesis buffers, which placement
removes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (mm2)
   * - :doc:`first_synthesis`, ``MAX_ORDER`` 100
     - working tree before 1ae655e
     - detailed placement
     - 0.00 (worst +0.07)
     - 0.00
     - -0.64 (ideal clocks)
     - not run
     - not run
     - 64,010
     - 1.845 (2.052 with scan)
   * - :doc:`max_order_80`
     - bdca7f0
     - detailed placement
     - 0.00 (worst +0.53)
     - 0.00
     - -0.64 (ideal clocks)
     - not run
     - not run
     - 52,159
     - 1.849 (1.351 placed)
   * - :doc:`first_full_pass`
     - 42bf31f
     - GDS, sign-off without the function groups
     - +0.400 (extracted, all modes)
     - 0.00
     - -1.835 (shift), -0.027 (others)
     - 0
     - 0 router violations; density misses
     - 62,364 (outline count)
     - 1.619
   * - :doc:`final_pass`
     - e792661
     - GDS, full sign-off
     - +0.568 (extracted, all modes)
     - 0.00
     - +0.004
     - 0
     - 0 router violations; density misses (see record)
     - 62,254 (outline count, RTL freeze)
     - 1.683
   * - :doc:`eco_trial`
     - working tree before 8dc3b18, on the database of :doc:`final_pass`
     - ECO on the routed database
     - +0.915 (OpenROAD's extraction, slow)
     - 0.00
     - +0.031 (fast)
     - not run
     - 0 router violations
     - 62,254 (outline count)
     - 1.683
   * - :doc:`clean_pass`
     - 942128a
     - GDS, full sign-off, own checks, from a clean checkout
     - +0.580 (extracted, all modes)
     - 0.00
     - +0.022
     - 0
     - 0 router violations; density misses (see record)
     - 62,254 (outline count)
     - 1.683
   * - :doc:`square_die`
     - 971eaee
     - views; sign-off electrical and routing only
     - +0.662 (ECO stage)
     - 0.00
     - +0.032 (ECO stage)
     - 0
     - fill over 5 um on Metal2 to Metal5, then clean after 2aa7b25
     - 62,254
     - 1.684
   * - :doc:`closure_pass`
     - 2aa7b25
     - GDS, full sign-off (SIGNOFF PASS), own checks, from a clean checkout
     - +0.662 (extracted, all modes)
     - 0.00
     - +0.032
     - 0
     - 0
     - 62,254 (outline count)
     - 1.684
   * - :doc:`release_1_0`
     - c9fa8ba, on the build of :doc:`closure_pass`
     - release sign-off (SIGNOFF PASS), views, check-cases
     - +0.662 (extracted, all modes)
     - 0.00
     - +0.032
     - 0
     - 0
     - 62,254 (outline count)
     - 1.684
   * - :doc:`release_1_1`
     - 789c227
     - GDS, full sign-off from a clean checkout (SIGNOFF FAIL: grid, ir, parasitics,
       electrical), own checks (check-spares and check-ir fail)
     - +0.570 (extracted, all modes)
     - 0.00
     - +0.049
     - 0
     - 0
     - 62,325 (outline count)
     - 1.701
   * - :doc:`release_1_1`, second pass
     - baadc06
     - GDS, full sign-off from a clean checkout (SIGNOFF PASS), own checks (check-spares
       fails on reach)
     - +0.757 (extracted, all modes)
     - 0.00
     - +0.031
     - 0
     - 0
     - 62,325 (outline count)
     - 1.699
   * - :doc:`release_1_1`, third pass
     - cbd10fc
     - GDS, full sign-off from a clean checkout (SIGNOFF PASS), every own check passing
     - +0.664 (extracted, all modes)
     - 0.00
     - +0.032
     - 0
     - 0
     - 62,325 (outline count)
     - 1.707
   * - :doc:`release_1_1`, release run
     - 7dff023, on the build of the third pass
     - release sign-off (SIGNOFF PASS), views, check-cases
     - +0.664 (extracted, all modes)
     - 0.00
     - +0.032
     - 0
     - 0
     - 62,325 (outline count)
     - 1.707
   * - :doc:`release_1_2`, kit Liberty on the 1.1 base
     - delivered 1.1 files
     - ``signoff run --only timing`` (slack fails: four hold endpoints)
     - +0.534 (extracted, all modes)
     - 0.00
     - -0.021
     - 0
     - not run
     - 62,325 (outline count)
     - 1.707
   * - :doc:`release_1_2`, base rebuilt from 7dff023
     - 7dff023 (archive)
     - GDS, equal to the fingerprint of the delivered 1.1 files
     - not run
     - not run
     - not run
     - 0
     - not run
     - 62,325 (outline count)
     - 1.707
   * - :doc:`release_1_2`, working pass
     - 4ae3678, on the rebuilt base
     - metal patch, GDS, full sign-off (SIGNOFF PASS), every own check but the kit master
       comparison passing
     - +0.533 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.020
     - 0
     - 0
     - 62,325 (outline count)
     - 1.707
   * - :doc:`release_1_2`, clean pass
     - 5e9a476, clean checkout, base built from 7dff023
     - base, metal patch, relabelled GDS, views, full sign-off (SIGNOFF PASS), every own
       check passing
     - +0.533 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.020
     - 0
     - 0
     - 62,325 (outline count)
     - 1.707
   * - :doc:`power_1_2`
     - 81a9a01, on the build of the release 1.2 clean pass
     - ``signoff run --only power,ir`` over the whole run and in the processing and input
       windows (69.02 and 56.60 mW, 63.56 mW in continuous operation)
     - not run
     - not run
     - not run
     - 0 (clean pass)
     - 0 (clean pass)
     - 62,325 (outline count)
     - 1.707
   * - :doc:`revision_3_flow`
     - 60bbf87
     - global routing, four modes timed at the slow and fast corners
     - +0.082 (global route, all modes)
     - 0.00
     - +0.123 (global route, fast)
     - 0
     - not run
     - 62,283 (outline count)
     - 1.751
   * - :doc:`clock_tree_1_3`
     - 60bbf87 placement, settings of 0275fa6
     - clock tree and global routing with the release 1.3 tree settings on the ungated
       revision 3 (func only)
     - -0.103 (global route, slow)
     - not read
     - +0.063 (global route, fast)
     - 0
     - not run
     - 62,283 (outline count)
     - 1.630
   * - :doc:`release_1_3`, clean pass
     - 0e63f8a, clean checkout, continued at 64d2b23 after the GDS stage
     - full flow, views, sign-off (SIGNOFF FAIL on the clock check only), every own check
       passing
     - +0.583 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.011
     - 0
     - 0
     - 58,133 (outline count)
     - 1.621
   * - :doc:`scan_order_1_3`
     - 289ccfc on the placement of 0e63f8a's RTL, four threads
     - placement to the ECO stage and check-routed with the reordered chains
     - +0.463 (extracted in the ECO stage, slow)
     - not read
     - +0.021 (ECO stage, fast)
     - 0
     - not run
     - 58,133 (outline count)
     - 1.582
   * - :doc:`release_1_3`, clock-tree trial
     - working tree before 0e50d4f, on the placement of the scan order of 4a92eb6
     - clock tree and global route with far sinks grouped, without the strong drivers and
       the late-register step
     - +0.385 (global route, slow)
     - 0.00
     - +0.043 (global route, fast)
     - 0
     - not run
     - 58,133 (outline count)
     - 1.562
   * - :doc:`release_1_3`, second pass
     - 9e931ea, clean checkout; sign-off again at e58aa70 on the same build
     - full flow, views, sign-off (SIGNOFF PASS at e58aa70), every own check passing
       (check-final after 9e18ce5)
     - +0.656 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.020
     - 0
     - 0
     - 58,133 (outline count)
     - 1.566
   * - :doc:`release_1_3`, port-register trial
     - ac88954 on the placement of the second pass (9e931ea)
     - clock tree and global route with the new port-register query, first with a buffer
       ahead of the falling-edge registers' inverters, then with the inverters moved
     - +0.085 (global route, slow)
     - 0.00
     - +0.110 (global route, fast)
     - 0
     - not run
     - 58,133 (outline count)
     - 1.565
   * - :doc:`release_1_3`, third pass
     - ac88954, clean checkout; ECO stage of 0b59a27 continued on its routed database
     - full flow, views, sign-off (SIGNOFF FAIL on one capacitance item, every own check
       passing); electrical, slack, parasitics and clocks pass after the ECO change
     - +0.678 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.012
     - 0
     - 0
     - 58,133 (outline count)
     - 1.566
   * - :doc:`release_1_3`, fourth pass
     - 0b59a27, clean checkout; sign-off and own checks run a second time on the same build
     - full flow, views, sign-off (SIGNOFF PASS), every own check passing; release run fails
       its mutant bar
     - +0.678 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.012
     - 0
     - 0
     - 58,133 (outline count)
     - 1.566
   * - :doc:`release_1_3`, script changes after the release
     - the release build of 0b59a27, copied, with the query warnings and the ECO procedure
     - clock tree and ECO stage again (global route and routing skipped by their hashes);
       both databases identical to the release build's
     - +0.678 (ECO stage, extracted, slow)
     - 0.00
     - +0.012 (ECO stage, extracted, fast)
     - 0
     - 0
     - 58,133 (outline count)
     - 1.566
   * - :doc:`release_1_4`
     - 441c529's flow inputs, clean clone; sign-off and own checks at 4efeca1 on that build
     - full flow, views, sign-off (SIGNOFF PASS), every own check passing
     - +0.533 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.036
     - 0
     - 0
     - 58,125 (outline count)
     - 1.574
   * - :doc:`release_1_5`
     - 5231e26's flow inputs, working checkout; sign-off at 8809682 on that build
     - full flow, views, sign-off (SIGNOFF PASS), own checks in part (see record)
     - +0.455 (extracted, all modes, kit Liberty)
     - 0.00
     - +0.029
     - 0
     - 0
     - 58,125 (outline count)
     - 1.574
