=======================================
Clock tree and routing of the partition
=======================================

1 First route (route-part)
==========================

``make route LEVEL=swz_part`` took the placed partition through the clock
tree, setup and hold repair, global and detailed routing, with four threads,
on the back-end scripts as they stood at commit e5d20b4. Timing was read
after each step by the stage scripts, at SS and FF with 5% OCV (ps).

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                        96.9       0.0     -48.8  -21291.2     -40.9  -22391.2
   7_cts      setup and hold repaired           62.8       0.0      20.6       0.0       6.3       0.0
   8_route    global route                      50.4       0.0      19.1       0.0       7.5       0.0
   8_route    global route, repaired            48.4       0.0      23.7       0.0       6.9       0.0
   8_route    detailed route, extracted         57.8       0.0      24.3       0.0       0.4       0.0

Hold repair after the tree added about 3,200 buffers, most of them on the
banks' write data, which need 50 ps of hold at every corner on a typical-only
view. The cell count rose from 21,776 to 25,191 and the utilization from 45.9%
to 49.4%. Detailed routing ended with one metal spacing marker on M4 at bank
5's write-data pin (``u_bank_5.write_data[27]``, (26.13, 29.38) um), on the
east edge of bank 5, which faces the middle channel.

A reading of the macro's LEF gave the cause. The kit macros keep their M4
obstruction 0.1 um inside their edge, their 24 nm square M4 pins stand in
that strip, and their M4 supply bars reach to 0.048 um from the edge, 24 nm
from every eighth pin. The router ran M5 wires along a macro's pin edge, over
the strip, and dropped vias from them into it. Three changes followed: the
bank columns were moved so that an M5 track crosses the outer half of each
pin (commit 28d8c0e), M5 is blocked over the strip on each macro's pin side
while the router runs (commit 6de4c40), and the router's markers are
reported and left to sign-off's routing check rather than failing the stage.

2 Second route with ECO and final (route-part-2)
================================================

``make views LEVEL=swz_part THREADS=8`` rebuilt the partition from synthesis
on a new machine with the flow of commit ffe04c6 (RTL of the partition as
at commit 4a34521; the later RTL change touches only the top). Timing per
step (ps, flow constraints with scan enable free):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                        95.7       0.0     -47.9  -22942.0     -37.8  -25038.3
   7_cts      setup and hold repaired           56.4       0.0      26.5       0.0       6.3       0.0
   8_route    global route                      19.8       0.0       8.9       0.0      -5.2    -119.0
   8_route    global route, repaired            10.3       0.0      26.0       0.0       8.5       0.0
   8_route    detailed route, extracted          1.5       0.0      26.8       0.0       6.2       0.0
   8_eco      repaired, extracted                0.8       0.0      27.0       0.0       8.0       0.0
   9_final    final, extracted                   0.8       0.0      27.0       0.0       8.0       0.0

Stage times on eight threads: synthesis to placement about 3 minutes, tree
87 s, route 3,788 s (of which the two retry rounds took about 25 minutes),
ECO about 20 minutes, final 94 s, GDS 6 s, views 68 s.

The final partition has 25,087 cells (4,420 flops, 4,734 buffers, 101 SLVT,
0.4%) and 49.3% utilization after the tree and repairs (45.9% placed). The
tree at the final stage, extracted: 266.9 ps mean insertion at SS (248.3 to
284.0, skew 35.7) and 162.0 ps at FF; the SS view gives clock tree paths of
233.0 and 284.5 ps. The worst clock slew, by ``make clockslew``, is 58.5 ps at
SS, 53.3 at TT and 52.7 at FF against the 80 ps limit, in both modes. Global
routing had no overflow (M2 38%, M3 39%, M4 18%, M5 11%).

2.1 Router markers
------------------

The main detailed route ended with 5 markers. The two rounds that destroy
the marked nets' wires and route them again raised them to 9 and then 13
(12 shorts and one spacing marker), so the retry rounds make matters worse
here, and the ECO stage routes once, without them. The ECO's route left 8
markers, all M4 shorts at bank pin edges: four nets (``net1222`` and
``net1256`` at bank 3, ``u_bank_0.write_line[4]`` and
``u_bank_5.write_data[54]`` at bank 5). Sign-off's routing check reads the
same 8 shorts, and its LVS check reads them as 4 shorts to VDD and VSS. Each
short is a V4 via or an M4 stub 0.15 to 0.27 um inside a bank's pin edge,
past the blocked strip, on one of the macro's M4 supply bars. The router
places them there when it cannot reach a pin cleanly; why those pins have
no clean access (the crowding of the middle channel at the bank pin edges)
was not analysed further in this run.

2.2 Sign-off
------------

``make signoff_swz_part THREADS=6`` (``signoff run signoff/swz_part.toml``,
sign-off 1.6d) on this build gave SIGNOFF FAIL. The checks design, bench,
coverage, mutants, size and lock passed, and the checks gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, antenna, power, drc, corners,
parasitics, slack, clocks, sdc, constrained and exceptions failed only on
pending rows that nothing failed under. The misses were:

.. code-block:: text

   routing     8 M4 shorts (section 2.1)
   lvs         4 shorts to VDD and VSS (the same nets)
   electrical  35 pins over the 320 ps slew limit at SS, worst 395.1 ps,
               each the input of the next scan flop behind an SDFHx1's QN
   ir          VDD 1.63%, VSS 1.82% against 0.6%, at the row output
               buffers at the east edge (111.1 um)
   record      no row in runs/signoff.csv

Its figures: setup +3.6 ps and hold +8.0 ps, 89.99 mW, 20,036 timed
endpoints, 198,340 um of wire.

3 Third route (route-part-3)
============================

The flow of commit 0a60ca8 (M5 blocked 0.3 um past each bank's pin-side
strip, one routing pass with no rip-up rounds, M5 straps from 1.3 um so that
the last pair stands by the east edge) rebuilt the partition from its power
grid with ``make views LEVEL=swz_part THREADS=8``. Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                        95.7       0.0     -47.9  -22942.0     -37.8  -25038.3
   7_cts      setup and hold repaired           56.4       0.0      26.5       0.0       6.3       0.0
   8_route    global route                       1.2       0.0       9.1       0.0      -5.3    -111.1
   8_route    global route, repaired            12.5       0.0      26.0       0.0       8.5       0.0
   8_route    detailed route, extracted          5.4       0.0      25.3       0.0       6.4       0.0
   8_eco      repaired, extracted                5.4       0.0      25.4       0.0       9.9       0.0
   9_final    final, extracted                   5.4       0.0      25.4       0.0       9.9       0.0

Global routing had no overflow, with M2 at 38.1%, M3 39.4%, M4 18.1% and M5
11.3% (the congestion map of this build, ``build/swz_part/congestion_map.txt``,
shows the band between the two bank rows and the pin channels with many
gcells over 90% but none over 100%, and the network east of the banks at 50
to 80%; the review's finding DR-10). The detailed route ended
with 0 markers, and so did the ECO's route (964
nets changed, 1,187 s). The stage report at the end of ``timing.txt`` in this
build also holds the lines of two ECO variants that were tried on the same
routed database and not kept (``runs/top_backend.rst``, section 1.4); one
of them reached -9.3 ps of hold at FF after adding slew repair. The final
partition has 25,084 cells, 4,420 flops, 4,731 buffers and 101 SLVT cells
(0.4%); the tree at the final stage has a mean insertion delay of 263.6 ps at
SS (245.6 to 278.9, skew 33.3) and 159.5 ps at FF, and the SS view gives
clock tree paths of 230.3 and 279.4 ps.

``signoff run signoff/swz_part.toml -j 8 --record`` on this build gave
SIGNOFF FAIL with 22 checks passed. Routing and LVS now pass (their pending
rows were stale). The misses:

.. code-block:: text

   slack       setup -1.5 ps at SS in func, scan_in[7] to write_data[63]/SI
   electrical  29 pins over the 320 ps slew limit at SS, worst 398.2 ps,
               scan-chain inputs behind SDFHx1 QN outputs
   ir          VDD 1.26%, VSS 1.27% against 0.6%, worst at a clock buffer
               at (58.6, 78.0) um (1.63% and 1.82% in route-part-2)
   record      written to runs/signoff.csv; the run is not a pass

Its figures: setup -1.5 ps, hold +9.9 ps, 89.98 mW, 20,036 timed endpoints,
198,550 um of wire, 3,512.8 um2 of cells. The next steps are slew repair in
an ECO that routes every net it makes, and denser M5 straps or M2 rails over
the clock tree's trunk.

4 Bank columns moved west
=========================

The floorplan check (``scripts/check_floorplan.tcl``, a CI step) found banks
3 and 7 of route-part-2 and route-part-3 reaching 0.59 um past the middle of
the core, where the plan keeps the bank field: the per-column alignment to
the M5 tracks had added up. Commit 479660f moves all columns west by 0.864 um,
a whole multiple of the sites' and M5 tracks' common step. Placed with it,
the partition has 45.8% utilization, setup +111.0 ps and FLOORPLAN PASS. It
has not been routed yet.

5 Denser M5 straps (route-part-4)
=================================

The drop of route-part-3 was read node by node from sign-off's
``ir/VDD.voltage.csv``. Of the 1,567 nodes over 4.2 mV, most lay on the rows
east of the east bank column (x = 55 to 65 um), where the rails end at the
banks' halo and were fed only from the first strap 9 um east of it; the worst,
8.79 mV, was a root clock buffer of the bank clocks at that open end. Away
from it the worst was 5.6 mV, on rails between straps 10.8 um apart. The M5
pitch was halved to 5.4 um, the pitch that the specification's section 12
planned, on the floorplan of commit 479660f.

The first two attempts stopped in the route stage's incremental global route
after the repair:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 8%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

once with the repair's slew and capacitance margins at 25% and 10% (248
buffers on 20 nets), and once with no margins (170 buffers on 4 nets), while
the first global route had cleared its overflow in extra rounds. M3 then kept
back 15% of its tracks in place of 20%, and the incremental route was allowed
to leave overflow to the detailed router (none was left). The detailed route
converged slowly, with 8,402, 1,134, 907, 363, 297, 292, 277, 263, 263, 263,
198, 164 and 163 markers after its first 13 rounds (route-part-3: 0 after 8),
and was stopped. A static drop run with sign-off's script on its 7_cts
database (no fill, estimate) read 6.03 mV (0.86%): the 25 nodes over 4.2 mV
were all on the west edge beside banks 0 and 4, where the pair at 7.7 um fell
inside the banks' halo and the rows hung 5.3 um from the pair at 2.2 um.

6 Straps beside the west bank column (route-part-5)
===================================================

The straps now start 0.836 um into the core, so that a pair stands at 7.1 um,
just west of the west bank column's halo, and the rest move 0.46 um west.
The same drop run on the new 7_cts database read 3.95 mV (0.56%), with no node
over 4.2 mV.

``make views LEVEL=swz_part THREADS=8`` in a checkout of the flow of commit
4e98848 built it from the power grid. Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      tree built                       106.4       0.0     -54.9  -17949.0     -35.0  -23388.3
   7_cts      setup and hold repaired           59.3       0.0      23.2       0.0       8.6       0.0
   8_route    global route                      52.7       0.0      24.3       0.0       7.3       0.0
   8_route    global route, repaired            46.5       0.0      25.1       0.0     -11.7    -197.2
   8_route    detailed route, extracted         27.7       0.0      23.1       0.0      -3.8     -10.8
   8_eco      repaired, extracted               25.4       0.0      26.1       0.0       8.5       0.0
   9_final    final, extracted                  25.4       0.0      26.1       0.0       8.5       0.0

Global routing had no overflow (M2 38.0%, M3 38.0%, M4 17.8%, M5 11.0%).
The detailed route's markers fell 8,122, 1,243, 747, 153, 118 and then
stayed between 106 and 29 for 15 rounds. The ECO stage inserted 127 hold
buffers, resized 15 drivers for the 31 pins over the slew limit, changed
1,817 nets, and its route (52 minutes) ended with 38 markers:

.. code-block:: text

   [WARNING FLW-0091] The ECO route left 38 routing markers: Short 19 Lef58SpacingEndOfLine 2 Lef58EolKeepOut 7 {Metal Spacing} 10

Every marker lies within x = 7 to 9.3 um and y = 30 to 36 um, at the
north-west corner of bank 4, where its top pins reach west on M4 past the
new pair at 7.04 to 7.35 um (1.3 um from the pin edge), beside the band's
nets that turn there. The other pin edges keep at least 2.9 um to the
nearest pair. The fix planned is to stop that pair short of the bank's
pin rows there, or to keep the pin edges of the west column clear by
2.5 um; a uniform 5.4 um pitch cannot keep every bank edge both clear and
within 4 um, since the columns' east and west pin edges fall at other
phases of the pitch.

``signoff run signoff/swz_part.toml -j 7 --record`` on this build gave SIGNOFF
FAIL. Slack and IR drop now pass, and their pending rows were stale; the
misses all but one lie at that corner:

.. code-block:: text

   ir          drop/VDD 0.567 % (at most 0.6), 3.97 mV at a bank 2 clock buffer (37.1, 105.6)
               drop/VSS 0.578 % (at most 0.6), 4.04 mV at a bank 6 clock buffer (37.1, 3.2)
   slack       setup +21.2 ps, hold +6.9 ps
   routing     35 markers, all at x 6.9 to 9.3 um, y 30 to 36.3 um
   lvs         5 shorts at the same corner
   drc         M4.AUX.3 (4), M4.S.1 (2), M4.S.2 (2), same corner
   electrical  1 pin over: hold4047/Y 324.4 ps (at most 320)

Its figures: 90.0 mW, 20,036 timed endpoints, 198,860 um of wire,
3,521.3 um2 of cells; 25,170 cells, 4,420 flops, 85 SLVT (0.34%). ``make
clockslew`` read 75.7 ps at SS (80 ps allowed) and ``make utilization``
45.85% placed.

A repair of the corner on the ECO database was tried by hand and not kept:
the pair was cut out of the window x = 6.5 to 8.5 um, y = 28 to 37.5 um
with its vias from M2 to M6 (111 shapes), the one slew driver was resized,
and the 138 nets named in the ECO's markers or with a cell in the window
were routed again. Its route went 570, 182, 125, 86, 58 and 57 markers in
six rounds of about four minutes each and was stopped. The next run should
keep the west column's pin edge 2.5 um clear of any pair in the grid itself.

7 West pair moved off the bank pins (route-part-6)
==================================================

``flow/swz_part/pdn.tcl`` now edits the generated grid: beside banks 0 and
4, and 5.4 um past them into the band, the west channel's pair and its via
stacks from M2 to M6 move 34 M5 tracks (1.632 um) west, to 5.41 to 5.72 um,
2.9 um from the banks' pin edge (1,246 shapes). Between the rows the pair
keeps its place. The ECO's slew sizing now aims at 300 ps, below the kit's
320 ps, since the one pin over in route-part-5 had read 318 ps on the
global-route estimate and 324.4 ps once routed.

``make views LEVEL=swz_part THREADS=8`` with the flow of commit 24df60f,
from the power grid. Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      setup and hold repaired           68.1       0.0      22.3       0.0       6.7       0.0
   8_route    global route, repaired            48.1       0.0      24.5       0.0       7.0       0.0
   8_route    detailed route, extracted         32.9       0.0      25.4       0.0       8.1       0.0

Global routing had no overflow (M2 38.7%, M3 38.5%, M4 17.6%, M5 10.3%).
The detailed route (48 minutes) fell 8,031, 1,317, 822, 191, 132 and then
slowly to 34 markers after 20 rounds. The pair is no longer among them, but
every marker still lies at bank 4's north-west corner (x 8.0 to 9.2 um,
y 34.3 to 36.5 um): shorts, end-of-line and cut spacing between the bank's
read data (``bank_data[256]`` to ``[280]``), the write data of banks 4 and 5,
and the nets of cells placed at the corner. Bank 4's first read-data pin is
48 nm below its top edge, and all 64 leave the west edge and turn there into
the band. Within 2.5 um of that corner the database held two BUFx12f tree
buffers (``clkbuf_2_0_0``, ``clkbuf_2_1_0``), three leaf buffers, input
buffers and a dozen write-data registers: the mouth blockage is soft, so it
binds global placement only, not the tree builder or the legalizer.

The ECO stage (40 hold buffers, 13 drivers resized for 33 pins over 300 ps,
626 nets changed) was stopped in its route at 53 markers, since the cause
was then known; this run has no final database.

8 Corners kept clear (route-part-7)
===================================

``flow/swz_part/macros.tcl`` now puts hard placement blockages 2.16 um deep
on both sides of the band-facing corners of banks 0 and 4 (stopping
0.216 um short of the halo in the channel, where the rows' end caps stand;
a first version that covered them failed legalization's row check, DPL-0033,
and was stopped at placement). ``make views LEVEL=swz_part THREADS=8`` with
the flow of commit 5af1461, in a checkout of its own, from the macros;
its build folder was then copied into ``build/swz_part`` and every stage up
to the ECO read as up to date there. Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      setup and hold repaired           56.9       0.0      26.7       0.0       8.7       0.0
   8_route    global route, repaired            41.8       0.0      25.1       0.0       8.8       0.0
   8_route    detailed route, extracted         40.5       0.0      23.0       0.0       6.4       0.0
   8_eco      repaired, extracted               40.0       0.0      30.3       0.0      10.0       0.0
   9_final    final, extracted                  40.0       0.0      30.3       0.0      10.0       0.0

Global routing had no overflow (M2 38.4%, M3 39.0%, M4 17.6%, M5 9.8%). The
detailed route fell 7,869, 1,050, 760, 95, 64 and 52, and then to 7
markers after 20 rounds (34 in route-part-6). The ECO inserted 37 hold
buffers and resized 7 drivers for 17 pins over 300 ps, changed 551 nets,
and its route (25 minutes) fell 889, 115, 89 and 8, and stayed at 7:

.. code-block:: text

   Short          VSS, net4148 (hold buffer to bank 4's wdata_in[2])   M4  (8.688, 30.768) - (9.155, 30.792)
   Short          _00613_, net4561                                      M2  (8.563, 34.704) - (8.807, 34.722)
   Short          net4561, net4849                                      M3  (8.568, 34.699) - (8.586, 34.736)
   Short          _00654_, VDD                                          M4  (8.688, 34.224) - (9.203, 34.248)
   Metal Spacing  bank 4's obstruction, bank_data[257]                  M5  (8.616, 34.453) - (8.640, 34.680)

(each M4 short is reported twice, against the supply bar and against the
macro). Every one is still at bank 4's west edge, and three are M4 wires
that reach 0.5 um into the bank past a pin. The final database has
25,038 cells, 80 SLVT (0.3%).

A patch stage (``flow/common/patch.tcl``) now follows the ECO: it takes the
nets named in each marker of the ECO route, and the nets of every cell
within 1 um of it (none here: the corner blockages keep cells away), off
their wires and routes them again. A first version ran up to three rounds
and kept the last: round 0 rerouted 6 nets and ended at 5 markers, round 1
(3 nets) at 8 and round 2 (6 nets) was at 12 when it was stopped. The
stage now saves the database as it came and again only after a round that
leaves fewer markers, and runs one round. Rerun so, in ``build/swz_part``
with every earlier stage up to date, round 0 took 17 minutes and left 5
markers, all at bank 4's top pin corner:

.. code-block:: text

   Short          _00613_, bank 4          M2, M3  (8.640, 34.663) - (8.663, 34.680)
   Metal Spacing  net4561, VSS and bank 4  M4      (8.688, 34.680) - (8.741, 34.704)
   Metal Spacing  bank 4's obstruction, bank_data[257]  M5  (8.616, 34.453) - (8.640, 34.680)

The final database keeps the ECO's timing (+40.0 ps setup, +30.3 ps hold at
SS, +10.0 ps at FF). The next step is in the floorplan: room at this corner
for the wires that turn there, for example a deeper halo or a wider mouth
at the band-facing edges of the west column, since neither the grid nor
the placement nor rerouting has cleared it in three runs.

``signoff run signoff/swz_part.toml --record`` on this build gave SIGNOFF
OPEN with 26 checks passed: slack, clocks, electrical, ir, drc and lvs
among them. (A first run had failed drc, lvs and electrical only on pending
rows of route-part-5 that no longer applied; it was run again with them
removed.) Its only miss, listed as open, is routing:

.. code-block:: text

   Short/M2: _00613_ and inst:u_bank_4.u_macro at 8.652 34.674 um
   Short/M3: _00613_ and inst:u_bank_4.u_macro at 8.649 34.671 um
   Metal Spacing/M4: VSS and net4561 at 8.715 34.692 um
   Metal Spacing/M4: inst:u_bank_4.u_macro and net4561 at 8.741 34.692 um

Figures: setup +21.8 ps at SS, hold +30.3 ps at SS and +8.9 ps at FF;
static drop 0.587% VDD and 0.543% VSS (4.11 mV at a bank 2 clock buffer);
clock slew 48.6 ps at TT, port skew 27.2 ps; 90.05 mW; 197,419 um of wire;
25,038 cells. ``make clockslew`` read 59.1 ps at SS and ``make utilization``
45.86% placed.

9 Routing keep-outs at the corner (route-part-8, failed)
========================================================

Two attempts were made on the markers of route-part-7 with routing
obstructions at the band-facing west corners of banks 4 and 0, held only
while the router ran: M2 and M3 0.08 to 0.16 um round the corner, and M4
on the first track above the bank's edge for 0.86 um along it, the tracks
that the markers used.

In the patch stage alone, on route-part-7's ECO database, the 6 marked nets
and the 10 nets whose wires crossed the keep-outs were routed again. The
router stood at 34 violations after its third round (about 20 minutes),
and the run was stopped.

In the route, ECO and patch stages together (``make views LEVEL=swz_part
THREADS=8`` with the keep-outs in the partition's route hook), the
detailed route ended at 12 markers after 20 rounds (7 in route-part-7)
and the ECO route at 13 (6 in route-part-7), all within 2 um of bank 4's
corner (x 7.0 to 9.3 um, y 34.2 to 35.3 um); the corner has too few tracks
left for the wires that turn there once the keep-outs take theirs. Timing
was as before (setup +38.3 ps at SS, hold +9.2 ps at FF after the ECO).
The run was stopped before its patch, the keep-outs were taken out of the
flow, and the partition of route-part-7 stands. Its route and ECO
databases in the build folder are those of this run, so the partition's
route stage is marked to run again.

A third attempt took the patch stage wider, with no keep-outs: on
route-part-7's ECO database, every net whose wires crossed a box 1 um
round each marker (found by a rule check against a temporary obstruction
over the box) was routed again, 56 nets in all. The router fell from 529
violations to 222 after 15 of its 20 rounds, and the run was stopped.

The three attempts since route-part-5 (the grid pair moved, the corner
blockages, and these keep-outs and wider patches) leave the cause in the
floorplan: the corner where the west channel turns into the band holds more
wires than its tracks. More room there, such as a deeper halo at the
band-facing edges of the west column, needs the partition to be placed
again and is the next step.

10 Write data beside the band (route-part-9)
============================================

Every marker since route-part-5 lay at bank 4's north-west corner. The west
edge held the write data in lane order, so bank 4's write data (bits 256 to
319) entered opposite the band and turned south into the west channel at
that corner, across the write data of banks 5 to 7, which entered beside
the south row and turned north out of the channel, and across bank 4's read
data turning north too. ``flow/swz_part/pins.tcl`` now puts the write data
of banks 0 and 4 beside their own rows, from where they run straight east
to the banks' pins, and the write data of the other six banks and the
control pins opposite the band (424 pins at about 91 nm, on M4 tracks).
No write data turns at the west column's corners.

``make views LEVEL=swz_part THREADS=8`` from the pins, in a checkout of its
own whose build folder was then copied into ``build/swz_part``. Timing per
step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      setup and hold repaired           86.9       0.0      26.2       0.0       9.1       0.0
   8_route    global route, repaired            89.3       0.0      27.6       0.0       9.5       0.0
   8_route    detailed route, extracted         93.3       0.0      25.5       0.0       8.2       0.0
   8_eco      repaired, extracted               93.4       0.0      25.5       0.0      -6.2      -6.2

Global routing had no overflow (M2 37.3%, M3 38.2%, M4 17.0%, M5 9.6%,
232,470 um against 238,371 um in route-part-8). The detailed route fell
7,925, 947, 668, 58, 34, 34, 1, 1 and 0: no marker, for the first time
since route-part-4, and setup at SS rose from +40.5 to +93.3 ps with the
shorter write-data wires. The ECO route also ended with no marker.

The ECO missed hold at FF by 6.2 ps on one path,
``write_data[17]`` through ``hold3841`` to bank 0's ``wdata_in[17]``: the
slew sizing, which runs after the hold repair, had made that hold cell a
BUFx2. ``flow/common/eco.tcl`` now sets the parasitics up again after the
slew sizing and repairs hold once more. The ECO stage and the stages after
it were run again: the second repair inserted 1 hold buffer, the ECO route
left no marker, and the final database reads +93.3 ps setup at SS, +25.5 ps
hold at SS and +10.1 ps at FF.

``signoff run signoff/swz_part.toml -j 6 --record`` gave SIGNOFF FAIL with
26 checks passed, routing, drc, lvs, slack, clocks and electrical among
them. Its one miss is static IR drop on VSS:

.. code-block:: text

   fail drop/VSS: 0.611 % (at most 0.6), 4.28 mV at clkbuf_1_1__f_u_bank_6_u_macro_clock_net (37.098, 3.24)
   pass drop/VDD: 0.58729 % (at most 0.6), 4.11 mV at clkbuf_1_1__f_u_bank_2_u_macro_clock_net (37.098, 105.57)

Figures: setup +93.4 ps, hold +10.1 ps, port skew 26.9 ps at SS, clock slew
28.0 ps at TT, 89.9 mW, 191,738 um of wire.

11 Clock buffers kept off the row ends (route-part-10)
======================================================

The drop of route-part-9 lay at bank 6's clock buffers: the tree builder
had stacked that bank's three BUFx12f and its BUFx4 at the east end of the
middle channel's rows, beside the bank's clock pins near the die's south
edge, 4.4 um east of the channel's last core M5 strap (the next strap falls
in the bank's halo). Bank 2's buffers stood in the same place at the north
edge, with 0.59% on VDD. ``flow/swz_part/macros.tcl`` now puts hard
placement blockages over the last 2.7 um of those rows, 5.4 um from each
die edge, stopping 0.216 um short of the halo where the end caps stand.
After the tree, bank 6's buffers stood at x = 33.9 um, beside the strap,
and one at (36.6, 5.9) um, above the blockage.

``make views LEVEL=swz_part THREADS=7`` from the macros, in the checkout of
its own, whose build folder was then copied into ``build/swz_part``.
Timing per step (ps):

.. code-block:: text

   Stage      Step                            WNS ss    TNS ss   hold ss    THS ss   hold ff    THS ff
   7_cts      setup and hold repaired           89.2       0.0      25.0       0.0       7.5       0.0
   8_route    global route, repaired            81.1       0.0      24.6       0.0       7.5       0.0
   8_route    detailed route, extracted         76.9       0.0      22.7       0.0       0.1       0.0
   8_eco      repaired, extracted               76.6       0.0      26.4       0.0       9.6       0.0

Global routing had no overflow (M2 37.6%, M3 37.4%, M4 17.0%, M5 9.8%,
231,837 um). The detailed route fell 7,550, 978, 696, 76, 42, 37, 37, 7,
7, 5, 5, 5, 5 and 0, and the ECO route (79 hold buffers, 10 drivers
resized for slew, 1,190 nets) 1,823, 184, 131, 10, 10, 2, 2, 1 and 0.

``signoff run signoff/swz_part.toml -j 3 --record`` gave SIGNOFF PASS with
27 checks passed:

.. code-block:: text

   SIGNOFF PASS swz_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   ir     drop/VDD 0.45729 % (at most 0.6), 3.2 mV at clkbuf_1_1__f_u_bank_3_u_macro_clock_net (57.726, 106.65)
          drop/VSS 0.49957 % (at most 0.6), 3.5 mV at clkbuf_3_6_0__16913_ (53.892, 72.36)
   slack  setup/func/SS +0.092108 ns, output_setup/func/SS +0.067284 ns, hold +0.009557 ns

Figures: port skew 19.2 ps at SS, clock slew 27.8 ps at TT, 89.99 mW at
TT on the peak load, 191,190 um of wire, 3,505.8 um2 of cells, 20,036
timed endpoints. ``make clockslew LEVEL=swz_part`` read 52.0 ps at SS,
45.0 at TT and 43.5 at FF (80 ps allowed), ``make pins_order`` found no
pin misplaced, and ``make utilization`` read 45.90% placed.

12 Rebuild on a new machine (route-part-11)
===========================================

The build folder of route-part-10 was not available on the machine of this
run, so the partition was built again from synthesis with
``make views LEVEL=swz_part`` (7 threads) at commit 79879a1 and its views
stage repeated at f157b42, which only adds the per-mode SDC views.
Synthesis gave the same netlist when repeated at f157b42 (every later stage
up to date by digest). As in run clean-1, the tree stage's detailed
placement mirrored 4,452 cells against 4,451 in route-part-10, so the
database is a new one. Timing per stage (ps):

.. code-block:: text

   Stage      WNS ss    TNS ss   hold ff
   6_place     -         -        -
   7_cts       88.5      0.0      7.5
   8_route     68.7      0.0     -0.0
   8_eco       67.5      0.0      9.0
   9_final     76.2      0.0      9.0

The detailed route fell 7,508, 1,030, 670, 72, 36, 35, 35, 5 (six passes),
2 and 0, and took 2,805 s. The ECO took 1,243 s. Global routing had no
overflow (231,820 um).

``make signoff_swz_part THREADS=4`` gave SIGNOFF PASS with 27 checks, and
its record check passed against route-part-10's row of ``signoff.csv``:

.. code-block:: text

   SIGNOFF PASS swz_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   ir     drop/VDD 0.45729 % (at most 0.6), drop/VSS 0.49971 % (at most 0.6)
   slack  setup/func/SS +0.092195 ns, output_setup/func/SS +0.067216 ns, hold/func/TT +0.016405 ns, hold +0.009004 ns
   clocks port_skew/func/SS/clk 0.019677 ns (at most 0.05), slew/func/TT 29.64 ps (at most 60)

Figures: 89.98 mW at TT on the peak load, 3,506.1 um2 of cells, 191,170 um
of wire, 20,036 timed endpoints. The mode views ``swz_part_func.sdc`` and
``swz_part_shift.sdc`` were written and read back on the final database.

``make clockslew LEVEL=swz_part`` read 52.4 ps at SS, 45.6 at TT and 44.1
at FF in both modes, on 6,019 tree pins (80 ps allowed).
