==================================
Clock tree and routing of the top
==================================

1 First full run (route-top-1)
==============================

``make views LEVEL=lomond_swz THREADS=8`` took the top from synthesis to its
hand-off views on the flow of commit ffe04c6, reading the views of the
partition run route-part-2 (``runs/partition_backend.rst``, section 2).
The top's RTL includes the change that loads the fill data and command
registers in every cycle (commit 009af6d). Timing per step (ps, flow
constraints with scan enable free, SS and FF with 5% OCV):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                      -124.4    -945.2    -177.2 -101727.9    -120.2  -86300.6
   7_cts      setup and hold repaired          -48.4    -524.6     -64.2    -259.7     -60.9    -630.0
   8_route    global route                    -133.2  -10037.6     -49.9    -309.3     -52.7    -410.7
   8_route    detailed route, extracted       -285.2  -10486.4    -118.6    -804.3     -96.3   -1113.0
   9_final    final, extracted                -285.2  -10486.4    -118.6    -804.3     -96.3   -1113.0

Stage times on eight threads: synthesis 6 s, floorplan to placement about
4 minutes, tree 175 s, route 3,015 s (detailed route ended with 0 markers,
no retry round ran), congestion map 81 s.

1.1 Clock tree
--------------

The tree reached the 3,562 ``clk`` registers of the top at a mean of
629.6 ps at SS (550.8 to 823.7 ps, 272.9 ps of skew) and 372.8 ps at FF, with
placement parasitics; the partition clock pins at 350.3 to 364.1 ps, so the
partitions' registers at about 609 to 623 ps with the view's 258.7 ps
midpoint; the fill buffer's macros at 624.9 to 723.3 ps and the store's at
710.2 ps. After the tree, 17 endpoints missed setup and 2,014 missed hold,
and the repair left setup at -48.4 ps and hold at -64.2 ps (SS) and -60.9 ps
(FF), with 3 hold buffers inserted.

The latest registers were read from the tree's database, by their clock
pins' arrivals at SS:

- the fill buffer's read data register (``u_fill_buffer.line_data``), up to
  875 ps without derate;
- the root gates' enable registers of partitions 2 and 3
  (``u_dispatch_*.gate_enable``), 800 to 830 ps: their leaf buffer hangs 9
  wire buffers, about 30 ps each, below its branch buffer, so the branch
  runs about 360 um to reach them;
- the register tree's root comes after 13 delay buffers (about 240 ps) that
  the tree builder adds to balance it against the partition pins, which it
  sees with their insertion delay.

The latency trim of the top pads only the groups that arrive before the
registers' mean, so the late groups stay late.

1.2 Trial of the trim target (cts-top-trim)
-------------------------------------------

On the same placed database, a trim up to the latest group, capped at 200 ps
past the registers' mean, took 536 trim buffers in 106 groups (89 in 59
before). The registers then spread from 672.5 to 890.4 ps at SS (217.9 ps of
skew), and after the repair setup was -40.9 ps (TNS -314.2) and hold -39.8 ps
at SS (THS -70.1) and -51.1 ps at FF (THS -185.1). This setting is taken into
the flow for the next run of the top.

1.3 Paths that the tree alone does not close
--------------------------------------------

Two groups of paths are bound by the port budgets rather than the tree:

- ``fill_valid`` to the fill buffer's level register: 550 ps of budget
  outside the block, then a NAND, an inverter and the level's adder and
  select (about 300 ps at SS on SLVT cells) before a register that the tree
  reaches at the mean, -40.7 ps after the trial trim;
- ``cmd_data`` to the store macros' address: the same paths miss setup
  (-35.5 ps) and hold (-50.1 ps, the macro's 50 ps hold on a typical-only
  view), so the window between the 550 ps input budget and the macro's
  hold does not hold the address logic at both corners. Adding delay for
  hold costs about 1.7 times as much at SS as it gives at FF.

Both call for a change in the RTL or in the budgets of the interface, which
is recorded as open.

1.4 ECO stage
-------------

The ECO stage (``flow/common/eco.tcl`` of commit ffe04c6) stopped in its
setup repair with GRT-0013 (a net not present in the global router's
structures), after the resizer had started to rebuild nets from the global
routes. Two variants were tried by hand on the same routed database and on
the partition:

- parasitics of changed nets from placement, repair before the incremental
  global route opens: on the top, slew repair inserted 235 buffers in 127
  nets and setup repair reached -114 ps on placement estimates, but the
  router then had to redo 10,490 nets; on the partition, 21 new nets were
  left without a route, since they were made before the incremental global
  route opened;
- the same with the incremental global route opened first: the top stopped
  in slew repair with GRT-0703, and the partition changed 12,785 nets; it
  was stopped for time.

The partition's ECO therefore stays as committed (setup and hold repair on
global-route parasitics, one routing pass), and the top's final stage was
taken by hand from ``8_route.odb`` (copied as ``8_eco.odb``) with the
committed ``finish.tcl``, stream, picture and view scripts. The top has no
working ECO stage yet; this is open.

1.5 Sign-off
------------

``signoff run signoff/lomond_swz.toml -j 6`` on this top gave SIGNOFF FAIL,
with the misses listed in ``signoff/pending`` (structure, electrical,
slack, clocks, ir, levels, record). The checks size, design, bench,
coverage, mutants and goals passed; gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc,
constrained and exceptions failed only on pending rows that nothing failed
under. The run was made in a second checkout with no locked limits beside
it, so its lock check did not apply, and its record was not kept. Figures:
setup -285.2 ps and hold -118.6 ps, 93.0 mW, 25,010 timed endpoints, 8,651
synthesized cells, 468,490 um of wire.

The causes read from the reports:

- scan enable reaches 3,648 flops with no buffer (slew up to 114.5 ns): the
  placement stage repairs with ``scan_en`` under the functional mode's case
  analysis, which the later stages lift;
- the fill bus from the fill buffer's read register to the four dispatch
  registers runs the length of the spine; after detailed routing a BUFx2
  drove 49.5 fF with 248 ps of slew, and the launch register is among the
  late clock groups (1,050 ps with derate);
- the clock port skew (175.8 ps) and the clock slew (354.0 ps at the inputs
  of wire buffers, ``make clockslew``) come from the long branches of
  section 1.1;
- static IR drop of 5.03% (VDD) and 4.48% (VSS) sits at the fill buffer
  macros in the cap.

2 Second full run (route-top-2)
===============================

``make views LEVEL=lomond_swz THREADS=8`` in a checkout of commit f34c98b,
with the partition of run route-part-3 (its stages were up to date there, so
its build is what that commit's flow makes) took the top to its views. Three
changes from route-top-1 are in it: the trim up to the latest group (section
1.2), scan enable repaired after the tree with its case analysis lifted, and
the ECO stage taking the routed database on unrepaired (``eco_none.tcl``).
Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                      -128.2   -2175.0    -217.8  -54239.7    -132.7  -46185.1
   7_cts      setup and hold repaired          -42.5    -254.2     -36.5     -63.4     -48.5    -137.6
   8_route    global route                    -209.5   -1092.8     -71.8    -516.2     -65.9    -808.5
   8_route    detailed route, extracted       -267.4   -3713.3    -126.2   -1470.3     -79.0   -2035.4
   8_eco      not repaired                    -267.4   -3713.3    -126.2   -1470.3     -79.0   -2035.4
   9_final    final, extracted                -267.4   -3713.3    -126.2   -1470.3     -79.0   -2035.4

The trim took 536 buffers in 107 groups up to 769 ps at SS (registers' mean
600 ps); the scan-enable repair inserted 135 buffers in 3 nets. The route
took about 45 minutes and left 2 metal spacing markers at partition 0's
edge. The final top has 17,364 cells (3,648 flops, 8,717 buffers, 206 SLVT,
1.2%) and 71.3% of its rows' area in use.

``signoff run signoff/lomond_swz.toml -j 10 --record``, with the partition's
whole run of route-part-3 beside it, gave SIGNOFF FAIL with 22 checks
passed, drc, lvs, gatesim, equiv, power, crossings and sdc among them. The
misses, listed in ``signoff/pending``: structure (44 unread inputs not yet
listed with reasons), electrical (164 pins, the clock gates' test-enable
pins behind an unbuffered ``test_mode``), slack (setup -267.4 ps on the fill
bus, hold -126.2 ps at SS), clocks (port skew 158.7 ps), routing (2 spacing
markers), ir (6.29% and 7.17% with the partitions' power counted), levels
(the partition's run is not a pass) and record. Figures: 453.7 mW with the
four partitions, 25,010 timed endpoints, 467,744 um of wire. ``make
clockslew`` read 284.2 ps of clock slew at SS at wire buffer inputs (275.2 at
FF), and ``make scanshift`` shifted all 37 chains (21,328 flops) of the
final netlists, its broken copy failing as it must.
