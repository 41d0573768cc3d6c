====
Runs
====

1 Table of runs
===============

Every run that decided something is listed in the following table, newest
last. Timing is at SS with 5% OCV and 30 ps setup uncertainty (hold at FF with
8 ps), in ps. Placed figures use ideal clocks, and the top's use the
partition's abstract, so they are estimates. A dash means the run did not
reach the stage that gives the figure. Cells exclude taps, fill and macros.
The whole sign-off runs that were recorded by the command are in
``signoff.csv``, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-r2/r3/r4
     - swz_part
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,885 / 21,215 / 21,759
     - 2,464 / 2,614 / 2,772 cells
     - first_synthesis.rst
   * - place-r3
     - swz_part
     - placement
     - +96.4
     - 0
     - -13.8
     - \-
     - \-
     - 20,969
     - 11,347 core, 45.9%
     - first_synthesis.rst
   * - place-r4
     - swz_part
     - placement
     - +108.1
     - 0
     - -13.5
     - 0 (trial global route)
     - \-
     - 21,776
     - 11,824 core, 45.9%
     - placement.rst
   * - place-top
     - lomond_swz
     - placement
     - +3.5
     - 0
     - -14.3
     - 0 (trial global route)
     - \-
     - 13,092
     - 152.928 x 498.42 die
     - placement.rst
   * - route-part
     - swz_part
     - detailed route
     - +57.8
     - 0
     - +0.4
     - 0
     - 1
     - 25,191
     - 11,824 core, 49.4%
     - partition_backend.rst
   * - route-part-2
     - swz_part
     - GDS, views, sign-off
     - +0.8 (flow), +3.6 (sign-off)
     - 0
     - +8.0
     - 0
     - 8 shorts
     - 25,087
     - 11,824 core, 49.3%
     - partition_backend.rst, section 2
   * - route-part-3
     - swz_part
     - GDS, views, sign-off
     - -1.5 (sign-off)
     - -1.5
     - +9.9
     - 0
     - 0
     - 25,084
     - 11,824 core, 49.3%
     - partition_backend.rst, section 3
   * - cts-top-trim
     - lomond_swz
     - clock tree (trial)
     - -40.9
     - -314.2
     - -39.8 (SS), -51.1 (FF)
     - \-
     - \-
     - \-
     - \-
     - top_backend.rst, section 1.2
   * - route-top-1
     - lomond_swz
     - GDS, views, sign-off (final by hand)
     - -285.2
     - -10,486.4
     - -118.6 (SS), -96.3 (FF)
     - 0
     - 0
     - 17,733
     - 152.928 x 507.060 die
     - top_backend.rst, section 1
   * - route-top-2
     - lomond_swz
     - GDS, views, sign-off
     - -267.4
     - -3,713.3
     - -126.2 (SS), -79.0 (FF)
     - 0
     - 2
     - 17,364
     - 152.928 x 507.060 die
     - top_backend.rst, section 2
   * - route-part-4
     - swz_part
     - detailed route (stopped)
     - +41.4 (global route)
     - 0
     - +6.8 (global route)
     - 0
     - 163 after 13 rounds
     - \-
     - 11,824 core
     - partition_backend.rst, section 5
   * - eco-top-trial
     - lomond_swz
     - ECO on route-top-2
     - -92.6
     - -460.5
     - -93.3 (SS), -78.7 (FF)
     - \-
     - 2
     - \-
     - \-
     - top_backend.rst, section 3.1
   * - route-part-5
     - swz_part
     - GDS, views, sign-off
     - +21.2 (sign-off)
     - 0
     - +6.9
     - 0
     - 38 (35 in sign-off)
     - 25,170
     - 11,824 core, 45.85% placed
     - partition_backend.rst, section 6
   * - route-top-3
     - lomond_swz
     - GDS, views, sign-off
     - -171.5
     - -935.6
     - -61.2 (SS), -67.7 (FF)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 4
   * - route-part-6
     - swz_part
     - detailed route, ECO stopped
     - +32.9 (routed)
     - 0
     - +8.1
     - 0
     - 34 after route
     - \-
     - 11,824 core
     - partition_backend.rst, section 7
   * - route-top-4
     - lomond_swz
     - GDS, views (on route-part-5's views)
     - -130.8
     - -1,962.4
     - -13.3 (SS), -17.7 (FF)
     - 0
     - 1, then 0 after the patch stage
     - 19,161 (tree)
     - 152.928 x 507.060 die
     - top_backend.rst, section 5
   * - route-part-7
     - swz_part
     - GDS, views, sign-off
     - +21.8 (sign-off)
     - 0
     - +8.9 (sign-off, FF)
     - 0
     - 7 after ECO, 5 after patch (4 in sign-off)
     - 25,038
     - 11,824 core, 45.86% placed
     - partition_backend.rst, section 8
   * - route-top-5
     - lomond_swz
     - GDS, views, sign-off
     - -90.8 (sign-off)
     - -3,879
     - -3.3 (sign-off, FF)
     - 0
     - 0
     - 19,664
     - 152.928 x 507.060 die
     - top_backend.rst, section 6
   * - route-part-8
     - swz_part
     - ECO, stopped
     - +38.3 (flow)
     - 0
     - +9.2 (flow, FF)
     - 0
     - 12 after route, 13 after ECO
     - \-
     - 11,824 core, 45.86% placed
     - partition_backend.rst, section 9
   * - route-top-6
     - lomond_swz
     - GDS, views, sign-off
     - -24.3 (sign-off)
     - -522.2
     - -20.0 (sign-off, FF)
     - 0
     - 0
     - 20,039
     - 152.928 x 507.060 die
     - top_backend.rst, section 7
   * - route-top-7
     - lomond_swz
     - GDS, views, sign-off
     - -26.2 (sign-off)
     - -716.5
     - -20.0 (sign-off, FF)
     - 0
     - 0
     - 20,039
     - 152.928 x 507.060 die
     - top_backend.rst, section 8
   * - route-part-9
     - swz_part
     - GDS, views, sign-off
     - +93.4 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - \-
     - 11,824 core, 45.9% placed
     - partition_backend.rst, section 10
   * - route-part-10
     - swz_part
     - GDS, views, SIGNOFF PASS
     - +67.3 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 25,026
     - 11,824 core, 45.90% placed
     - partition_backend.rst, section 11
   * - route-top-8
     - lomond_swz
     - GDS, views (trial ECO)
     - -23.4 (flow)
     - -360.2
     - -22.0 (flow, FF)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 9
   * - route-top-9
     - lomond_swz
     - ECO, failed
     - -37.8 (flow)
     - -47.0
     - -53.0 (flow, FF)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 10
   * - route-top-10
     - lomond_swz
     - GDS, views, sign-off
     - -60.8 (sign-off)
     - -80.3
     - -83.3 (sign-off)
     - 0
     - 0
     - 20,253
     - 152.928 x 507.060 die
     - top_backend.rst, section 11
   * - route-top-11
     - lomond_swz
     - GDS, views (ECO again), sign-off of slack and clocks
     - -53.3 (sign-off)
     - -294.0
     - -58.0 (sign-off)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 12
   * - route-top-12
     - lomond_swz
     - tree, stopped
     - -16.7 (flow)
     - -96.1
     - -41.2 (flow, FF)
     - \-
     - \-
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 13
   * - route-top-13
     - lomond_swz
     - GDS, views, sign-off of slack and clocks
     - -34.0 (sign-off)
     - -82.8
     - -14.6 (sign-off)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 13
   * - route-top-14
     - lomond_swz
     - GDS, views (trial, not signed off)
     - -70.6 (flow)
     - -136.8
     - -28.1 (flow, FF)
     - 0
     - 0
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 14
   * - route-top-15
     - lomond_swz
     - GDS, views, sign-off
     - -34.0 (sign-off)
     - -82.6
     - +0.8 (sign-off)
     - 0
     - 0
     - 19,306
     - 152.928 x 507.060 die
     - top_backend.rst, section 15
   * - route-top-16
     - lomond_swz
     - GDS, views (trial, not signed off)
     - -34.8 (one-corner session)
     - -34.8
     - +1.3 (one-corner session, FF)
     - 0
     - 0
     - 19,334
     - 152.928 x 507.060 die
     - top_backend.rst, section 16
   * - route-top-17
     - lomond_swz
     - GDS, views, sign-off
     - +0.1 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0
     - 19,334
     - 152.928 x 507.060 die
     - top_backend.rst, section 17
   * - route-top-18
     - lomond_swz
     - GDS (trial, not kept)
     - +2.4 (sign-off slack only)
     - 0
     - +1.3 (sign-off slack only)
     - 0
     - 2 (M2 spacing at the store's pins)
     - 19,334
     - 152.928 x 507.060 die
     - top_backend.rst, section 18
   * - route-top-19
     - lomond_swz
     - GDS, views, sign-off
     - +3.0 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 19,334
     - 152.928 x 507.060 die
     - top_backend.rst, section 19
   * - clean-1
     - both
     - GDS, views, sign-off (make signoff, fresh clone of 7d7ac72)
     - partition +68.8, top -72.1 (sign-off)
     - top -127.1
     - partition +9.3, top -27.3 (sign-off)
     - 0
     - 0
     - 25,015 a partition, 20,157 at the top
     - 152.928 x 507.060 die
     - clean_rebuild.rst
   * - route-top-20
     - lomond_swz
     - detailed route (trial, stopped in the ECO)
     - -60.3
     - -2,201.3
     - -49.4
     - 0
     - -
     - -
     - 152.928 x 507.060 die
     - top_backend.rst, section 21
   * - route-top-21
     - lomond_swz
     - ECO repair (trial, stopped)
     - -90.7
     - -964.7
     - -8.3
     - 0
     - -
     - -
     - 152.928 x 507.060 die
     - top_backend.rst, section 21
   * - route-top-22
     - lomond_swz
     - GDS, views, sign-off of power, ir and slack (trial, not kept)
     - -62.3 (sign-off, the store's address)
     - -78.8
     - -6.9 (sign-off)
     - 0
     - -
     - -
     - 152.928 x 507.060 die
     - top_backend.rst, section 21
   * - route-top-23
     - lomond_swz
     - window stage on route-top-22's ECO database, GDS, views, sign-off
     - -11.4 (sign-off, fill_valid to the fill level; every store pin met)
     - -16.5
     - -0.09 (sign-off, SS)
     - 0
     - 0
     - 19,869
     - 152.928 x 507.060 die
     - top_backend.rst, section 22
   * - route-top-24
     - lomond_swz
     - window stage with registers, GDS, views, sign-off
     - -0.6 (sign-off, fill_valid to level[0])
     - -0.6
     - -0.10 (sign-off, SS)
     - 0
     - 0
     - 19,869
     - 152.928 x 507.060 die
     - top_backend.rst, section 22
   * - route-top-25
     - lomond_swz
     - window stage with clock repeaters (trial, stopped in its detailed route)
     - \-
     - \-
     - -0.9 (stage, placement estimates, store address bit 1)
     - \-
     - \-
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 22
   * - route-top-26
     - lomond_swz
     - window stage with a 2 ps selection margin on route-top-24's ECO database, GDS, views, sign-off
     - +5.9 (sign-off)
     - 0.0
     - -2.1 (sign-off, SS, a scan input)
     - 0
     - 0
     - 19,870
     - 152.928 x 507.060 die
     - top_backend.rst, section 23
   * - route-top-27
     - lomond_swz
     - clock chains rebuilt around the partitions at the tree, route, ECO, window stage (trial, not signed off)
     - -9.1 (ECO, extracted)
     - -15.6
     - -3.2 (ECO, extracted, SS)
     - 0
     - \-
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 23
   * - route-top-28
     - lomond_swz
     - second window pass on route-top-26, GDS, views, sign-off
     - +6.2 (sign-off)
     - 0.0
     - +2.3 (sign-off, FF)
     - 0
     - 0
     - 19,871
     - 152.928 x 507.060 die
     - top_backend.rst, section 23
   * - clean-4
     - both
     - partition to views and its sign-off; top stopped in detailed route (make signoff, fresh clone of df9c77c)
     - partition +68.8 (sign-off)
     - \-
     - partition +9.3 (sign-off)
     - 0
     - 0
     - 25,015 a partition
     - 152.928 x 507.060 die
     - clean_rebuild.rst, section 4
   * - route-top-29
     - lomond_swz
     - clock chains rebuilt, clock wire estimate scaled, route, ECO (trial, stopped after the ECO)
     - -105.0 (ECO, extracted)
     - -994.8
     - +0.2 (ECO, extracted, FF)
     - 0
     - \-
     - \-
     - 152.928 x 507.060 die
     - top_backend.rst, section 24
   * - route-top-30
     - lomond_swz
     - route-top-27's route, tree groups balanced in the ECO on extracted parasitics, two window passes, final, views, sign-off (trial, SIGNOFF FAIL)
     - -11.7
     - -11.9
     - -7.1 (FF)
     - 0
     - 2
     - 20,453
     - 2,902.2 cells
     - top_backend.rst, section 25
   * - route-top-31
     - lomond_swz
     - route-top-30's route; register legs off the store's input nets and a setup guard on the balance in the ECO, skew limit on the window moves, two window passes, patch keep-out, final, views, sign-off (trial, SIGNOFF FAIL on the store's windows)
     - -15.3 (sign-off)
     - -40.3
     - -10.7 (sign-off, FF)
     - 0
     - 0
     - 20,368
     - 2,893.6 cells
     - top_backend.rst, section 26

   * - route-top-32
     - lomond_swz
     - synthesis to views from the RTL that reads the store from the command register, on route-part-10's views; tree rebuild and ECO balance merged, two window passes, slew stage (3 repeaters), final, views, sign-off (SIGNOFF OPEN, IR tool row)
     - +5.8 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 20,219
     - 2,883.4 cells
     - top_backend.rst, section 27

   * - route-top-32 flat-margin
     - lomond_swz
     - route-top-32's ECO database, window pass with a 12 ps register setup goal (trial, stopped after the pass: no move on u_fill_buffer.level[6])
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top_backend.rst, section 27.8

   * - route-part-11
     - swz_part
     - rebuilt from synthesis on a new machine, GDS, views with one SDC per mode, SIGNOFF PASS
     - +67.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 25,030
     - 11,824 core, 45.90% placed
     - partition_backend.rst, section 12

   * - route-top-33
     - lomond_swz
     - synthesis to GDS and views on route-part-11's views, from the RTL with the exact command count and the fill level from the pointers; patch with the keep-out inside the outline; SIGNOFF OPEN (ir, tool: row), flat timing met
     - +13.1 (sign-off)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0
     - 10,365 (20,243 with taps)
     - 2,878.9 cells
     - top_backend.rst, section 28

2 Own checks on their bad inputs
================================

``make rejects`` runs each of the project's own sign-off checks on its bad
input from ``tests/cases/signoff/`` and fails if any of them passes. On
the layouts of route-part-10 and route-top-19 every check failed, each for
the fault planted in its input:

.. code-block:: text

   check          result   first miss
   utilization    rejected utilization 19.30% is not 46%
   pins_order     rejected row_data[0] is on the west side, planned east
   slvt_share     rejected swz_part has 66.67% SLVT cells, limit 35%
   idle_power     rejected idle standard-cell power is 32.93% of peak, limit 15%
   ir_margin      rejected VDD drops 3.125% at 1.25 times peak, limit 3%
   ir_spec        rejected lomond_swz VDD drops 37.286% at the requirements' macro power, share 1.8%
   bumps          rejected VDD source (73.6, 25) is under B1_0, a VSS bump
   flat_timing    rejected setup slack -0.869 ns in func at SS, -10965.278 ns in all
   clockslew      rejected swz_part_func ss clkbuf_3_0_0__16913_/A: 45.7 ps over the 40.0 ps limit
   REJECTS PASS: every check failed on its bad input

``flat_timing`` and ``ir_spec`` also fail on the good layouts (0.4 ps of
hold, and the top's IR share), so for them the figure above, far from
the good layouts' own, is what shows the bad input taking effect. The scan
shift and four-state simulations carry their bad cases within their own
runs (a broken chain, a short reset and closed gates). ``utilization`` and
``pins_order`` read the partition with planted faults that ``.ci/run``
gives the floorplan check (``tests/cases/floorplan/swz_part_bad.def``).
