===========
Clock trees
===========

This note gives the plan of the clock tree of each level: the wire layers and
buffers chosen and why, the insertion delay of the partition that the top is
balanced against, and where the clock gates and the SRAM clock pins stand.
The settings live in the clock hooks of each level (``flow/swz_part/cts.tcl``
and ``flow/lomond_swz/cts.tcl``); the common stage is ``flow/common/cts.tcl``.
Figures name the run that made them, as listed in ``runs/README.rst``.

1 Limits
========

The constraints of both levels limit the slew on every clock path to 80 ps,
8% of the 1.0 GHz period (``set_max_transition -clock_path``). The budget of a
root clock gate's enable path (section 6 of the Lomond-swz specification)
allows the partition 350 ps of insertion delay at SS. ``make clockslew`` reads
the slew at every pin of the clock tree of each final layout, at each corner
and in each mode, and fails where one is over the limit.

2 Partition
===========

2.1 Wire layers
---------------

Clock nets route on M4 and M5, between the cell rails and the M6 straps. The
platform's default clock wire estimate, 51 ohm/um, belongs to the lower
layers. M4 and M5 have 20.3 and 19.3 ohm/um (0.19 and 0.17 fF/um), so the
tree is sized on their mean (``set_wire_rc -clock -layers {M4 M5}``). M2 and
M3 stay free for the lanes of the network, which cross mostly on those
layers (section 2 of the partition's routing record in ``runs/``).

2.2 Buffers
-----------

A leaf drives about 20 clock pins of 0.46 fF and up to 40 um of wire, some
16 fF in all, which BUFx8 switches in 33 ps at SS. BUFx12f carries the trunk
and the branches and is the root buffer. BUFx16f has the same 2.3 fF input
and no more drive in the tree builder's characterization, so it is not
offered. The clock port stands 45 um from the root buffer; fed straight from
the port's BUFx4 driver, the root input switched in 73 ps at SS, so an entry
BUFx12f stands at the port.

2.3 Clock gates and SRAM clock pins
-----------------------------------

The partition's clock gates stay as mapped (ICGx1): each drives the root
buffer of a compact group beside it. ICGx4 in their place cut the latency by
12 ps but raised the skew at SS from 31 to 41 ps. The sixteen clock pins of
the eight banks (``wclk``, ``rclk``) are sinks of the register tree, each
bank behind one BUFx4, so that they arrive with the registers they talk to.

2.4 Insertion delay
-------------------

The partition's insertion delay is recorded in each build at
``build/swz_part/cts_report.txt`` and written into its timing views as the
minimum and maximum clock tree paths, which the top reads. In run
``route-part-2`` (section 3 of ``runs/partition_backend.rst``) the tree
reached the 4,420 flops at a mean of 271.6 ps at SS (249.2 to 290.6 ps) and
162.5 ps at FF, with placement parasitics, and the bank clock pins at 274.1
to 286.7 ps at SS, within 15 ps of the flops' mean. That is inside the 350 ps
budget. The worst clock slew at that stage was 50.5 ps at SS.

3 Top
=====

3.1 Wire layers and buffers
---------------------------

The trunk runs up the spine, where M6 and M7 (11.9 and 12.5 ohm/um) would
allow longer spans, but a tree sized on them left 230 ps of slew at SS and
160 ps of skew in the first trial. Sized on M4 and M5, as in the partitions,
the builder spaces its buffers closer and the skew fell to 120 ps. The same
three buffers serve (BUFx4, BUFx8, BUFx12f), with an entry BUFx12f at each
clock port.

Clock wires longer than 40 um get a buffer once the tree is built, since
the builder routes round the partitions and left spans of up to 150 um. At
a 50 um limit the worst clock slew in a trial tree was 84.1 ps at SS, at a
wire buffer driving its full span. Nets whose inputs are still above 50 ps
at SS with placement parasitics have their driver stepped up one size, at
most three times.

3.2 Clock gates
---------------

The root clock gate of each partition stands at the east end of the row
beside the partition's clock pin, so the gated clock has almost no wire and
the partition's insertion delay starts at the pin. The top's own clock gates
(mapped by synthesis from register enables) are cloned for each 60 um square
that holds 16 of their registers and sized to ICGx4, since the fill port,
fill buffer and fill bus registers of one gate spread over the cap, the
spine and the channels.

The fill buffer's data register and the sequencer's command register were
once behind such gates, whose enables came from ``fill_valid`` and
``cmd_valid`` within the port budgets. A gate's clock arrives one subtree
before its registers, so those enables lost that much of the cycle, and the
fill path missed setup by 35 ps at SS after the tree. Those registers now
load in every cycle and are read only where their valid bits mark an
accepted beat (RTL commit "fill data and command registers load in every
cycle").

3.3 Balance against the partitions
----------------------------------

The tree builder would see each partition clock pin as the only sink behind
its root gate and never read the partition's insertion delay. While the tree
is built, the partition pins therefore join the root net as sinks, with the
insertion delay of their Liberty view, and the gates go back in front of the
pins afterwards. The builder still balances coarsely, so every group of
sinks that arrives early at SS gets a chain of BUFx4 trim buffers at its
clock input, up to the latest group, but no more than 200 ps past the mean
arrival of the top's registers. A group is one of the following:

- a clock gate with the registers below it;
- the registers that one buffer drives directly (where the buffer also
  drives further buffers or gates, the chain goes between the buffer and
  its own registers, so that no trim delays another group);
- the clock pins of one SRAM macro behind its clock buffer;
- a partition, whose registers count as arriving at its pin plus the
  midpoint of the minimum and maximum clock tree paths of its SS view, with
  the chain at its root gate.

A lone register on a buffer does not set the target. The root gates'
enable registers of partitions 2 and 3 stand beside the partitions' clock
pins at the end of long branches and load only their gates' enables; they
came 52 and 16 ps after every other group, and are left late. The trim is
measured again after each round, at 25 ps a buffer, and topped up for up
to three rounds.

Trimmed up to the mean alone, the late groups stayed late: the registers
spread over 273 ps at SS and 2,014 endpoints missed hold after the tree
(section 1 of ``runs/top_backend.rst``). The first trim up to the latest
group counted 40 ps a buffer, nested chains where a buffer drove both
registers and further buffers, and left the macros untrimmed, so once
routed the port registers spread 153 ps from the mean and the store's
clock came 167 ps before it (route-top-5). With the groups above, the tree
of route-top-6 took 568 trim buffers to a target of 699 ps, and at the end
of the tree stage its registers came within 688 to 743 ps at SS on
placement parasitics (mean 712 ps), apart from the two enable registers
left late (748 and 778 ps).

Placement parasitics underestimate the clock wires into the partitions'
channels, so once routed the dispatch registers come about 10 ps after the
mean and the groups of the cap and the spine 15 to 37 ps before it
(route-top-6). The ECO therefore steps up each buffer on the clock path of
a register more than 35 ps after the mean whose loads see more than 30 ps
of slew, which brought the latest port register from 56.6 to 46.4 ps
after the mean at SS. Before that, it takes out the trim buffer nearest
each register more than 35 ps after the mean, where every register below
that buffer stays within 35 ps of it. In route-top-11 this took the APB
holding registers, behind two trim buffers and a clock gate, from 55.2 to
37.4 ps of port skew.

Every register on a port path is timed against the mean arrival, with 5%
of derate on each side of its clock path and no common path credited to
the port's reference, so each 100 ps of latency costs about 10 ps of
setup at SS on the input and output paths. Trimming to the latest group of
more than one sink, rather than to the root gates' enable registers, took
the target from 751 to 699 ps.

3.4 SRAM clock pins
-------------------

The clock pins of each of the fill buffer's and the store's macros stand
behind one BUFx4 (``buffer_macro_clocks``), as in the partition. Left on the
clock, these buffers were put by the tree builder on the tree that it builds
for macros, beside the partition pins, which shares only its root with the
registers' tree: in route-top-10 the store's clock passed none of the port
registers' buffers. The buffers are therefore taken off the clock while the
tree is built and then hung on the nearest leaf buffer of the register tree
that drives register clock pins with no clock gate above it
(``hang_macro_clocks``). The latency trim then pads each macro like any
other group. In the tree stage of route-top-13 this took setup after the
repair from -16.7 to -1.5 ps at SS, and hold from -56.1 to -24.4 ps at SS
and from -41.2 to -39.0 ps at FF, against the same netlist with the buffers
left to the builder (route-top-12, stopped after its tree).
3.5 Port registers after routing
--------------------------------

Sign-off times each port against the register nearest the mean clock
arrival of the one corner that it loads, with no common clock path credited,
so a port register whose clock comes early at SS loses setup and the hold
cells that the tree stage put on a port path on placement estimates stay
in. The ECO of the routed top (``flow/common/eco_incremental.tcl``) works
on these paths in four steps:

- the port delays are set again on the register nearest the slow
  corner's mean, since ``at_mean_arrival`` names one register for both
  loaded corners and that one came 27.5 ps early at SS on route-top-15
  (``runs/top_backend.rst``, section 16);
- hold cells on port paths short of setup step one rung at a time down
  HB4, HB3, HB2, HB1 and BUFx2 while the hold slack through them stays
  above the margin: one rung takes about 22 ps off a path at SS and 8 ps
  off its hold at FF;
- a port register still short of setup takes up to three BUFx4 trim
  buffers in front of its clock pin, as many as its miss needs, where the
  paths that it launches and the hold at its data pins have room (the fill
  level registers and ``fill_ready`` in route-top-17, 15 buffers);
- after the repair has been routed and extracted, the hold cells on port
  paths still short of setup step down the ladder once more on the
  extracted parasitics, to cells no wider, and their nets are routed
  again; in route-top-17 this took ``scan_in[32]``'s path from -34.8 ps
  to +33.3 ps of setup at SS, with +26.1 ps of hold at FF (one-corner
  sessions on sign-off's layout and parasitics); in the same pass, the
  store's address and enable paths from the command port are centred in
  their windows of setup and hold, which took the top's worst setup from
  +0.1 to +3.0 ps in route-top-19, with buffers that drive a macro pin left
  alone so that no net ending on a macro pin is routed again.


3.6 Long wire buffers and the routed balance
--------------------------------------------

The wire repair after the tree (``repair_clock_nets``) buffers a long
clock wire along its straight line, and where that line crosses a
partition the legalization moves its buffers to the strips beside it. In
route-top-24 and route-top-28 one such hop of 122 um was routed on M2 and
left 249.0 ps of slew at a buffer input, over the 80 ps limit
(``make clockslew``). The tree stage therefore rebuilds each chain that
crosses a partition along a path round it, a BUFx12f at most every 40 um
(``flow/lomond_swz/cts.tcl``).

The rebuilt branches came out of routing 40 to 65 ps away from the
placement estimates that the latency trim balanced them on, and neither a
uniform scale on the clock wires' estimate nor global-route parasitics
took that out (``runs/top_backend.rst``, sections 23, 24.5 and 24.7). The
ECO therefore balances the tree's groups again on the routed and extracted
parasitics (``flow/common/clock_balance.tcl``): a group takes BUFx4 trims
when early or gives back the tree stage's trims when late, the count
chosen to make the larger of its SS and FF errors least (24 and 14 ps a
trim), and it moves only as far as the setup paths that its registers
launch (when made later) or capture (when made earlier) keep 10 ps at SS.
In route-top-30 the balance took the routed groups from -59 to +41 ps
(fifth to 95th percentile) to -10 to +18 ps round the mean, and the four
partitions from -41 to +30 ps to -8 to +17 ps. The routed trees of
route-top-30 and route-top-31 met the 80 ps limit (72.8 ps at SS), and
sign-off's port skew read 40.3 ps against 50 ps in route-top-31
(sections 25 and 26).
