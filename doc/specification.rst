========================
Lomond-swz specification
========================

1 Design
========

Lomond-swz feeds the 128 rows of one 128x128 BF16 systolic array from the west
edge of the array. Operand lines are held in four copies of one partition
(``swz_part``), each serving 32 rows. A shared top (``lomond_swz``) takes fill
lines and commands from the DMA of the matrix core, keeps the descriptor store,
sequences the partitions and holds the APB3 port. Each partition permutes one
32-lane window of 16-bit lanes per ``clk`` cycle and delivers it to its rows as
one slice, so the block moves 4 x 64 B per 1.0 ns cycle, 256 GB/s.

Everything that is visible at the ports and registers is specified in the
Lomond-swz interface and register reference. This document gives the structure,
timing, floorplan, power and test plan behind it.

The levels are listed in the following table. Cell counts are the requirements'
planned figures. The synthesized and placed counts are given in the run record
"First synthesis and the choice of network ranks".

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells, planned
     - SRAM macros
   * - top
     - ``lomond_swz``
     - 1
     - 12,000
     - 8 ``fakeregfile_64x64`` (fill buffer), 2 ``fakeram_256x64``
       (descriptor store)
   * - partition
     - ``swz_part``
     - 4
     - 25,000 each
     - 8 ``fakeregfile_128x64`` (banks)
   * - block
     -
     -
     - 37,000 unique, 112,000 placed
     - 42

The partition is hardened once and placed four times. The number of register
ranks in its network, ``BENES_RANKS``, moves its size most. It is a package
constant that may be 2, 3 or 4 and is set to 4, so the top instantiates
``swz_part`` without a parameter override. Throughput is the same at all
allowed values, and latency stays within its limit at four ranks. Four ranks
were chosen from the first synthesis, because they bring the partition
nearest its planned size. The run record "First synthesis and the choice of
network ranks" gives the counts.

Figures in this document are derived, estimated or measured. Estimates are
marked as such, and a measured figure names the run that made it.

2 Partition
===========

A partition stores 128 lines of 32 lanes (four 32x32 tiles), reads one window
per cycle, stages it, permutes it and registers the result at its row outputs.
Its units are described below in the order of the data.

2.1 Input register and descriptor queue
---------------------------------------

Every partition input is driven by a register of the top placed beside the
partition. The descriptor, flush and bank write inputs are registered again on
entry. The descriptor queue holds four descriptors of 40 bits (bits 39:0 of a
store entry) beside the one that is running. A flush and a descriptor that
arrive in one cycle are taken flush first. ``desc_done`` pulses when the last
slice of a descriptor issues its read, and ``busy`` stays high while a
descriptor is queued or running or a slice is in the pipeline.

2.2 Accumulators and bank addressing
------------------------------------

The window accumulator (10 bits) and the amount accumulator (5 bits) give each
slice its window ``{L, q}`` and amount ``a``. They start from the base and
amount of the descriptor and add its steps once per slice, modulo 1024 and 32.
The values for the next slice are added one slice ahead, so the read issue
cycle starts from registers.

Bank ``b`` holds lanes ``4b`` to ``4b+3`` of each line. It is read at line
``L`` when ``b >= q`` and at line ``L+1`` (mod 128) otherwise, so any window
that starts at a quad boundary reads in one cycle with one access per bank. In
the read issue cycle the partition compares the window with both staged
windows, drives the bank addresses and read enables, and decodes the switch
settings of the first network segment.

2.3 Banks and quad rotate
-------------------------

The eight banks are ``fakeregfile_128x64`` two-port macros with 64 bits (four
lanes) of each line. The write port takes one line per cycle from the fill bus,
and the read port serves the window, so a fill never takes a read cycle. When a
read and a write meet on one entry in one cycle, the read returns the old data.
The write mask is tied on.

The bank outputs are rotated by ``q`` quads on their way to the staging
register, so that a staged window is always in lane order. This rotation
depends on ``q`` alone and is not part of the network.

2.4 Staging register
--------------------

The staging register holds two windows, ``cur`` and ``prev`` (2 x 512 bits),
each with its window address and a valid flag. A slice whose window equals a
valid staged window is served from it with no bank read. Otherwise the banks
are read, ``prev`` takes the old ``cur`` and ``cur`` takes the new window. This
lets successive permutations of one line share one fetch.

Reset and ``flush`` clear both valid flags. Staged data are therefore never
served after a reset, or after a FENCE that names the partition, which is what
makes FILL, FENCE and PERMUTE of one line return the new data.

2.5 Network and SHIFT zero mask
-------------------------------

The network is a 32-port Benes network on 16-bit lanes. It has 9 stages of 16
two-by-two switches, whose switch distances are 1, 2, 4, 8, 16, 8, 4, 2 and 1
lanes, and 144 switch settings per slice. The settings are fixed functions of
the op and the amount. Op and amount travel with the slice, and the settings of
each segment are decoded one rank ahead of it, those of the first segment in
the read issue cycle.

``BENES_RANKS`` register ranks divide the 9 stages into ``BENES_RANKS + 1``
segments, the last of which ends at the row output register. Three ranks give
segments of 2, 2, 2 and 3 stages, two give 3, 3 and 3, and four give 2, 2, 2, 2
and 1.

ROTATE and STRIDE are network permutations. SHIFT ``a`` is routed as ROTATE
``a``, and a 32-lane mask computed from ``a`` zeroes output lanes ``32-a`` to
31 as the row output register loads. SHIFT is defined on the single window that
the slice fetches, with zeros shifted in, because a lane-granular shift across
two windows needed a second bank read for each slice that did not continue a
stream. That broke one slice per cycle for some mixes of operations (section
5). Each operation needs one window per slice. Op 3 runs as ROTATE, and the
top flags it when it dispatches the descriptor.

2.6 Row output register and clock gates
---------------------------------------

The row output register holds 512 bits and ``row_valid``. It is placed along
the east edge with lane ``i`` driving row ``32p+i``, in order from north to
south.

Registers that hold data load through fine-grained clock gates. The input
register, the queue entries, the staging register, each network rank and the
row output data are gated by the valid flag of what they load. Control flops
and ``row_valid`` run on the partition clock behind the root gate only. Each
gate is an ICG cell behind the clock gate wrapper of the project, with its test
enable on ``test_mode``.

3 Top
=====

3.1 Command interface and descriptor store
------------------------------------------

``cmd_ready`` comes from a register. The descriptor index field
(``cmd_data[8:0]``) goes straight from the port to the address pins of the
store, which is read in each cycle in which ``cmd_ready`` is high, whether or
not a command is accepted. The data are used only when an accepted command is
a PERMUTE. The rest of the command is captured at the same edge by the
command register beside the store. This speculative read saves the input
register in front of the store that would otherwise add a cycle to each
PERMUTE. It is also why the store stands beside the command pins. The input
delay of 550 ps leaves about 360 ps from the pins to the address pins of the
store, after uncertainty and setup.

The store reads one cycle after the command port, at the index held in
the command register, with the registered ``cmd_ready`` as select, so that
no store pin depends on a port. With the accept as select, the path from
``cmd_valid`` to the address pins had to be at least 130 ps long at FF for
the macro's 50 ps of hold, after 5% derate on each side of clock paths that
share only their root, and at most about 310 ps at SS for setup, and no
delay met both on the routed top (run route-top-10). The index legs from
``cmd_data`` kept windows of the same kind, which the routed tops missed by
up to 15.3 ps of setup and 10.7 ps of hold (route-top-31). The cost is one
cycle of latency and a store read in every cycle that follows one with
``cmd_ready`` high.

The store holds 512 descriptors of 64 bits in two ``fakeram_256x64``
single-port macros, selected by index bit 8. Commands take the store first. An
APB store access takes the first cycle with no command read, and one that has
waited 7 ``clk`` cycles holds ``cmd_ready`` low for one cycle and takes the
cycle after it. The macros have no write mask, so a descriptor is written
through a 32-bit holding register (``STORE_LO``) and committed as 64 bits by
the write of ``STORE_HI``.

3.2 Sequencer
-------------

The sequencer takes accepted commands in order. A PERMUTE loads its descriptor
into the dispatch register beside each partition that its mask names, at the
edge after acceptance. Each partition has five credits, one for each queue
entry and one for the running descriptor. A credit is taken when a PERMUTE that
names the partition is accepted and returned by ``desc_done``, so a descriptor
always finds room in the queue. Out of reset, ``cmd_ready`` is high whenever
every partition has a free credit, the queue of the fill engine has a free
entry, no FENCE holds and no APB store access forces its cycle (section 8.1 of
the interface and register reference). The command accepted in a cycle counts
by its own type and mask, a PERMUTE against the partitions that it names and a
FILL against the queue. The room after each type is prepared from registers,
and the type and mask bits of ``cmd_data``, which arrive late from the port
budget, only select among them in front of the ``cmd_ready`` register.

A FENCE holds ``cmd_ready`` low until all named partitions are idle and, where
named, the fill engine is idle. The sequencer then sends ``flush`` to each
named partition and releases the command port. A command accepted after the
FENCE reaches each partition after the flush. The sequencer also sets
``ERROR.OP3`` when it dispatches a descriptor with op 3, and ``ERROR.BAD_CMD``
for command type 3.

The root clock gate of each partition is in the top, beside the clock pin of
the partition, and its enable comes from the sequencer (section 8).

3.3 Fill path
-------------

The fill port register takes ``fill_data`` and ``fill_valid`` at the north
edge. ``fill_ready`` comes from a register and is high when the fill buffer has
room for a line, counting all lines already accepted.

The fill buffer is a 64-line first-in first-out queue in eight
``fakeregfile_64x64`` two-port macros, each holding four lanes of each line. It
is written and read at one line per cycle each.

The fill engine keeps up to four accepted FILL commands and assigns fill lines
to them in command order. Whenever the oldest FILL has a line in the buffer,
the engine reads it and sends it with its line number to the named partition. A
FILL may arrive before or after its lines.

The fill bus leaves the fill buffer through a register in the north cap, runs
down the west spine, and is registered again in the interface group beside each
partition. That register loads only lines for its own partition and drives
``wr_en``, ``wr_line`` and ``wr_data``.

3.4 APB slave and clock crossing
--------------------------------

The APB3 slave runs on ``pclk``. The registers ``ID``, ``CTRL``, ``STATUS`` and
``ERROR`` and the store are in the ``clk`` domain, so an access crosses into
``clk`` and back, except one that meets a core reset (section 7.2). The slave
loads the address, direction and write data into held registers, which are not
reset, and then toggles a request. The ``clk`` side sees the request through a
two-flop synchronizer, performs the access, loads a read data register and
toggles an acknowledge, which returns through a two-flop synchronizer. The held
registers and the read data register are stable whenever the other side samples
them, so they cross without synchronizers. The slave serves any cycle with
``apb_psel`` and ``apb_penable`` high that it has not yet answered. An access
that its master holds through ``preset_n`` is therefore served as a new access
once that reset is over, and may be performed twice (section 10.1 of the
interface and register reference). Section 7.2 gives the behaviour under reset.

3.5 Reset synchronizers and scan ports
--------------------------------------

Four two-flop reset synchronizers, behind a synchronizer wrapper, bring
``rst_n`` and ``preset_n`` into both clock domains. The ``rst_sync_n`` input of
each partition is driven by a register in its interface group.

The 37 scan inputs and outputs are top-level ports. Chains are stitched after
placement, and ``scan_out`` is driven low in the RTL.

4 Pipeline and latency
======================

Latency, as the interface and register reference defines it, is ``6 +
BENES_RANKS`` cycles for all operations. The registers on the way are given in
the following table, with the place of each.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - Command register, store index captured
     - sequencer, north end of the west spine
   * - 1
     - Store read
     - store macros, north end of the west spine
   * - 2
     - Dispatch register
     - interface group beside the partition
   * - 3
     - Partition input register and descriptor queue
     - partition, west side
   * - 4
     - Accumulators, bank read issue, first segment's settings
     - partition, between the bank rows
   * - 5
     - Bank read, quad rotate, staging register
     - partition, east of the banks
   * - 6 to 5+R
     - Network ranks, R = ``BENES_RANKS``
     - partition, centre
   * - 6+R
     - Row output register and SHIFT zero mask
     - partition, east edge

With R = 4, the chosen value, the latency is 10 cycles. R = 2 gives 8 and
R = 3 gives 9, so all allowed values meet the limit of 10 cycles. There is no priming read.

The store's address pins start from the command register (section 3.1), which
costs one cycle of latency.

Two paths span the spine in one cycle. Edge 1 to 2 carries the read data of the
store to four dispatch registers, and the fill bus carries a line from its
register in the north cap to a fill bus register beside a partition. Both run
at most about 420 um, from the north cap to the interface group of the southern
partition (P3). Buffered M7 wire at SS takes about 0.6 ps per um, an estimate
from the buffers of the library and the M7 resistance of the extraction rules,
so the wire takes about 250 ps. The clock-to-output of the store, 218 ps, comes
from a typical-only model and is derated by 10%, so the edge 1 to 2 path leaves
about 350 ps of its cycle as an estimate.

5 Throughput
============

Each partition delivers 32 lanes of 16 bits per cycle, 64 B. Four partitions at
1.0 GHz give 256 GB/s. The fill port carries 64 B per cycle, 64 GB/s.

Each partition delivers one slice per cycle, back to back, for any mix of
operations, under the conditions of section 8.2 of the interface and register
reference. They follow from these points:

- Each slice needs one window, and a window reads in one cycle, so
  the read side never stalls.
- Fills use the banks' write port and never take a read cycle.
- The command port and the store give at most one descriptor per cycle, and
  a PERMUTE to several partitions counts once. Four partitions at one slice
  per cycle therefore need descriptors that average at least four slices per
  partition. FILL and FENCE commands take command cycles too, so a stream
  with fills needs slightly longer descriptors.
- An APB store access takes at most one store cycle and is held off by
  commands for at most 8 cycles. With APB store traffic, descriptors must
  average at least five slices.
- The credits cover the credit loop and a limited backlog. A credit is held
  from the acceptance of its PERMUTE until ``BENES_RANKS`` edges before the
  descriptor's last slice reaches the row outputs. On a partition without a
  backlog that is ``n + 5`` cycles for ``n`` slices, so four-slice
  descriptors at full rate hold three of the five credits. A partition
  without a free credit holds ``cmd_ready`` low for every command, so the
  backlog that short descriptors need after a long one is limited. The limit
  of 8 slices short of four per descriptor comes from simulation of streams
  sent to the partitions in turn, with four slices per descriptor on average.
  Every tried stream within it ran at 256.0 GB/s, and streams that fell 9 or
  more slices short gave as little as 213 GB/s.

One-slice descriptors in all four partitions give one slice per cycle for the
whole block, 64 GB/s, because the command port then limits the rate.

6 Clocks, modes and timing budgets
==================================

The clocks in each mode are given in the following table. SDC clock names equal
the port names.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Drives
   * - ``clk``
     - 1.000 ns
     - 10.0 ns
     - top datapath, sequencer and the partitions
   * - ``pclk``
     - 10.0 ns
     - 10.0 ns
     - APB slave, asynchronous to ``clk``

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1, which opens all clock
gates, and holds both resets inactive. Outside mode ``shift``, ``clk`` must be
at least four times as fast as ``pclk`` (ten times in ``func``). The reset
lengths and the APB response bound below are derived at that ratio.

Uncertainty is 30 ps for setup and 8 ps for hold. On-chip variation is a 5%
derate on cells and nets, early and late. The SRAM macros have a typical view
only, so they are derated by 10%, and all SRAM timing figures in this document
are estimates on that model. SLVT cells are limited to 35% of the cells, and
LVT is unrestricted. The corners are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Use
     - Corner
     - Supply
     - Temperature
   * - setup
     - SS
     - 0.63 V
     - 100 C
   * - hold
     - SS and FF
     - 0.63 V and 0.77 V
     - 100 C and 0 C
   * - power and IR drop
     - TT
     - 0.70 V
     - 25 C

The port budgets of the block are the delays outside it that the requirements
give. Those of the partition are derived from the paths of the top around it,
and they are given in the following table. All budgets count from the mean
clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Outside delay
     - Derivation
   * - block
     - ``row_*``
     - 400 ps output
     - the array abuts the east edge
   * - block
     - ``fill_*``, ``cmd_*``
     - 550 ps input and output
     - the DMA sits across the core
   * - block
     - ``apb_*``
     - 4.5 ns input and output
     - requirement
   * - partition
     - descriptor, flush, bank write, ``rst_sync_n``
     - 300 ps input
     - about 100 ps of clock-to-output and wire from the register beside the
       partition, and 200 ps for the clock offset of the top
   * - partition
     - ``desc_done``, ``busy``
     - 600 ps output
     - one cycle of sequencer logic in the top
   * - partition
     - ``row_*``
     - 500 ps output
     - the 400 ps of the block, and 100 ps for the buffer in the east strip
       and the clock balance between the levels

The enable path of a root gate is the one path whose clock arrival differs by a
whole insertion delay. The top balances the registers of each partition against
its own, so the clock pin of the gate is reached one partition insertion delay
before the registers of the top. The enable launches from a top register and
ends at the gate, and it loses that delay. The clock tree of the partition is
therefore budgeted at 350 ps of insertion at SS, and the enable path is
budgeted as in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - -30
   * - Partition insertion delay, budget
     - -350
   * - Clock-to-output of the enable register and setup of the gate,
       estimate
     - -100
   * - Variation on the clock paths that are not shared, 5%
     - -20
   * - Left for the wire from the enable register to the gate
     - 500

The enable register stands beside the gate, so its wire needs a small part of
what is left. The enable is computed one cycle ahead from the state of the
sequencer, so no sequencer logic lies on this path.

7 Resets
========

7.1 Reset domains
-----------------

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` domain, both
active low. Each is synchronized into its own domain by two flip-flops and into
the other domain by two more. The logic behind them uses synchronous resets,
because no ASAP7 scan flop has an asynchronous reset. While a domain is in
reset, none of its ports accepts a transfer. The partitions' root gates are
held open in core reset, so that the partitions see reset edges.

``rst_n`` alone clears the command, fill and sequencer state, the credits, the
partitions' queues, pipelines and staging valid flags, ``CTRL`` and ``ERROR``.
The descriptor store and the holding register keep their contents. ``preset_n``
alone clears the APB slave and the handshake on both sides, and commands, fills
and row outputs go on. The exact port behaviour is given in section 10.1 of the
interface and register reference.

7.2 APB handshake under reset
-----------------------------

While either reset is applied, as seen in each domain, both toggles and their
synchronizers are held at 0. Both sides therefore leave reset with equal
toggles, so no request is invented or repeated, and no access starts until both
sides are out of reset. In the ``pclk`` domain the core reset wins over an
acknowledge seen in the same cycle. An access that is pending, or that starts,
while the ``pclk`` domain sees the core in reset ends with ``apb_pslverr``. One
that starts in that state has no effect. One that was already pending may have
been performed just before the reset, which is why the interface and register
reference leaves it open. Because the ``pclk`` side sees ``rst_n`` through its
synchronizer, this also holds for up to three ``pclk`` cycles after ``rst_n``
has ended.

The ``pclk`` side raises ``apb_pready`` within 16 ``pclk`` edges of the edge
that ends the setup phase at the minimum clock ratio, so the transfer completes
within 17. A request reaches the ``clk`` side within 3 ``clk`` cycles, waits at
most 8 for the store and takes about 3 more to perform the access and toggle
the acknowledge, 14 ``clk`` cycles or 3.5 ``pclk`` cycles at a ratio of four.
With one ``pclk`` cycle to toggle the request, 3 for the synchronizer of the
acknowledge and 1 for ``apb_pready``, the response comes within about 9
``pclk`` cycles.

7.3 Minimum reset length
------------------------

Each reset must be held low for at least 4 ``pclk`` periods (40 ns at 100 MHz)
while both clocks run. The length is set by the slowest clearing, which is the
request toggle in the ``pclk`` domain after ``rst_n``. A two-flop synchronizer
can lose its first sampling edge to metastability, and then needs two more
edges before its output is low. One further edge clears the toggle. The toggle
is therefore at 0 no later than 4 ``pclk`` periods after ``rst_n`` falls. The
``clk`` side cannot sample it before ``rst_n`` has risen and passed its own
synchronizer, at least two ``clk`` edges later, so it always samples the
cleared toggle.

The other clearings that each reset needs are given in the following table,
with the edges that the minimum length guarantees at a clock ratio of four.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Needs
     - Guaranteed
   * - ``rst_n``
     - ``pclk``
     - 4 edges (synchronizer with a lost edge, then clearing the request
       toggle and the acknowledge synchronizer)
     - 4 edges
   * - ``rst_n``
     - ``clk``
     - 5 edges (synchronizer with a lost edge, then the root gate enable
       register and ``rst_sync_n`` register, then the partitions' flops)
     - 16 edges
   * - ``preset_n``
     - ``pclk``
     - 4 edges (synchronizer with a lost edge, then the slave and the
       request toggle)
     - 4 edges
   * - ``preset_n``
     - ``clk``
     - 4 edges (synchronizer with a lost edge, then the acknowledge toggle
       and the request synchronizer)
     - 16 edges

Pipelines are cleared by their valid flags, which reset in one edge, so no
pipeline needs as many edges as it has stages. The ``clk`` side must also clear
its acknowledge toggle before the ``pclk`` side leaves ``preset_n`` and samples
it. That takes 4 ``clk`` edges, against at least 6 ``pclk`` periods (40 ns and
the ``pclk`` synchronizer).

8 Clock gating
==============

The root clock gate of each partition is in the top, beside the clock pin of
the partition. Its enable is registered beside the gate and computed one cycle
ahead. The gate is open in any cycle in which one of the conditions of the
following table holds.

.. list-table::
   :header-rows: 1

   * - Condition
     - Reason
   * - Core reset applied
     - The partition must see reset edges.
   * - ``CTRL.GATE_OFF`` set
     - Software can keep the partition clocks running.
   * - A descriptor or flush in, or entering, the dispatch register
       of the partition
     - The input register of the partition must load it.
   * - Partition ``busy``
     - Slices in flight must leave, and ``row_valid`` must fall before the
       clock stops.
   * - A credit of the partition outstanding
     - ``desc_done`` must return.
   * - A fill line for the partition leaving the fill buffer or in its fill
       bus register
     - The input register and the bank write need two edges.
   * - A flush for the partition being sent, from the cycle in which the
       FENCE's wait ends until the partition has cleared its staging flags
     - A FENCE's flush must reach a partition whose clock has already
       stopped, or stale staged data are served after FILL and FENCE.

The gate does not open while a FILL only waits for its fill lines, nor while a
FENCE waits. This is the state that the idle limit covers, in which the array
waits on a tile with FILLs outstanding.

The datapath registers of the top (fill port, fill buffer output, fill bus,
dispatch and APB registers) load through fine-grained gates enabled by their
valid flags. All gates have their test enable on ``test_mode``, which mode
``shift`` holds at 1.

Standard-cell power in the idle state, with clocks running and the APB polling,
must be at most 15% of full load. This document takes full load as the
standard-cell power of the peak load (section 10.1), which is the stricter
reading. With all root gates closed, only the clock tree of the top up to the
gates, its ungated registers, the APB slave and leakage draw power. The figure
is measured on the final netlist with the activity of the idle run.

9 Floorplan
===========

9.1 Outline and regions
-----------------------

The block is 152.928 x 507.060 um, 77,543.7 um2, a ratio of 3.32 to 1. Its LEF
view carries the same outline. Edges are snapped to the 0.432 um column and
2.16 um band pitches so that partition pins land on the top's M4 and M5
tracks. Data flow from north to south in the top and from west to east in the
partitions. The regions are given in the following table, in um.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - partitions
     - x 36.29 to 148.61, P0 at y 358.56 to 466.56, P1 at y 239.76 to 347.76,
       P2 at y 120.96 to 228.96, P3 at y 2.16 to 110.16
     - ``swz_part`` copies in row order
   * - channels
     - 10.8 between partitions
     - wires of the top, with no cell rows
   * - east strip
     - x 148.61 to 152.93
     - port buffers for ``row_*``
   * - north cap
     - y 466.56 to 507.06
     - fill buffer macros in one row (x 41.47 to 144.33, y 473.04 to 501.04,
       pins facing west), the fill port registers in the two bands above them
       and the line registers in the two bands below them
   * - west spine
     - x 0 to 36.29
     - descriptor store macros in one column at the north end (y 421.20 to
       506.40), command register, sequencer, APB slave and synchronizers, and
       one interface group beside each partition (dispatch register, fill bus
       register, ``rst_sync_n`` register, clock enable register and root
       clock gate)

The width is the spine, a partition and the strip, 36.288 + 112.32 + 4.32 =
152.928 um. The height is the first band of 2.16 um, which holds the core's
two-row margin, four partitions and three channels (4 x 108.0 + 3 x 10.8 =
464.4 um), and the cap. The cap is 40.5 um high. It holds the band above the
north partition's halo, two bands of line registers, the 28 um fill buffer
macros with their halo, two bands of fill port registers and the two-row margin
of the core. The channels stay within the 12 um limit. The spine is 36.29 um
wide for the store macros (16.72 um) with their logic beside them, and for the
vertical tracks of the fill bus (section 12).

9.2 Partition
-------------

A partition is 112.32 x 108.0 um, with 11,824 um2 of core inside its margins.
Its eight banks of 8.36 x 33.6 um take 2,247 um2. The first synthesis (run
record "First synthesis and the choice of network ranks") gave 21,759 cells
of 2,772 um2 at four ranks, and the height of 108.0 um places them, with the
taps and banks, at 45.9% of the core against the required 46%.

The banks stand in two rows of four at the west side, banks 0 to 3 along the
north edge and banks 4 to 7 along the south edge, so lanes 0 to 15 are in the
north half as the rows are. The banks are mirrored in pairs, so that the pins
of two banks face one shared pin channel. The two rows take 2 x 33.6 = 67.2 um
of the height and leave a channel of 108.0 - 67.2 = 40.8 um between them. The
banks block M1 to M4, and M5 runs north to south, so each net that crosses the
bank field from west to east must use that channel. The write input register
and the bank address registers are placed in it.

The following table counts the nets that cross a north to south cut through the
bank field, at each of its columns. Read addresses are counted as if they came
from the logic east of the field, which is the worst case.

.. list-table::
   :header-rows: 1

   * - Cut
     - Write data
     - Read data
     - Addresses and enables
     - Total
   * - through the west column
     - 512
     - 0
     - 8
     - 520
   * - between the two pin channels
     - 256
     - 256
     - 40
     - 552
   * - through the east column
     - 0
     - 512
     - 64
     - 576

The channel gives 40.8 / 0.048 = 850 M4 tracks, so the worst cut uses 68% of
M4, and the M2 tracks in the cell rows of the channel take part of the load. A
92 um partition would leave 24.8 um, 516 M4 tracks, fewer than the worst cut
needs.

East of the bank field follow the staging register, the network and the row
output register, with lanes from north to south in row order, so the row
outputs leave the east edge without crossing. Section 12 gives the track count
of the network.

9.3 Pins and layers
-------------------

Pins are on M4 on the east and west edges and on M5 on the north edge. The pins
of each edge are given in the following table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Tracks
     - Use
   * - block east
     - 2,052 (``row_data``, ``row_valid``)
     - 4 x 108 um, in front of the partitions
     - 9,000 on M4
     - one in 4.4
   * - block north
     - 580 (fill and command)
     - x 0.86 to 144.33 um
     - 2,989 on M5
     - one in 5.2
   * - block west
     - 162 (APB, clocks, resets, test)
     - in groups along the 507 um edge
     - 10,563 on M4
     - one in 65
   * - partition east
     - 513 (``row_data``, ``row_valid``)
     - 108 um
     - 2,250 on M4
     - one in 4.4
   * - partition west
     - 584 (descriptor, credit, bank write, clock, reset, test)
     - 108 um
     - 2,250 on M4
     - one in 3.9

The row pins of each partition sit in row order along its 108 um, and the row
ports of the block sit level with them across the east strip. On the
partition's west edge the write data of banks 0 and 4 enter beside their own
rows, and the write data of the other six banks and the control pins enter
opposite the band between the bank rows, so that no write data turns at the
west column's corners. The command pins sit at the west end of the north
edge, above the store column (x 0.86 to 17.58 um), and the fill pins of each
fill buffer macro stand over the macro and the channel west of it.

The west pins stand in groups. The APB port, ``pclk``, ``preset_n`` and the
``pclk`` scan chain form a column that rises from the channel under P0.
``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` stand at the middle channel.
The scan ports of each partition stand level with its own scan pins, and the
ports of the top's four ``clk`` chains below them. No west pin stands beside
the store column.

The partitions route signals on M1 to M5, and their power grid reaches M6. The
top routes signals up to M7. M8 and M9 carry power only.

10 Power
========

10.1 Peak power
---------------

Peak load is back-to-back STRIDE permutations of random data in all four
partitions, with fill at full rate. Its power on the final netlists of run
route-top-33, with each macro at the requirements' figure, is given in the
following table. The standard cells are measured at TT with the activity of
the testbench's peak run (``make idle_power``). The figure rests on
typical-only SRAM views and is an estimate in that sense.

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Each
     - Total
   * - ``fakeregfile_128x64`` banks
     - 32
     - 3 mW
     - 96 mW
   * - ``fakeram_256x64`` store
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeregfile_64x64`` fill buffer
     - 8
     - 2 mW
     - 16 mW
   * - standard cells
     - 120,363
     -
     - 110.0 mW
   * - block
     -
     -
     - 228.0 mW

This is about 2.9 W/mm2 over the 77,543.7 um2 of the block. The sign-off
command's power check reads 456.2 mW for the same run, because it adds the
requirements' figure to each macro's power in the kit's model (5.38 mW at 1.0
GHz). The project's own IR check (``make ir_spec``) runs at the requirements'
figures.

10.2 IR drop
------------

Static IR drop must be at most 3% per rail at 1.25 times peak power. Drop
scales with current, so the limit is 3% / 1.25 = 2.4% at the measured peak. The
levels' drops add, and the 2.4% is shared as 1.8% (12.6 mV) at the top, from
the bumps to the M6 pins of the partitions and to the cells of the top, and
0.6% (4.2 mV) inside a partition, from its M6 pins to its cells. At the peak
power of section 10.1 and 0.70 V the block draws 326 mA, about 22 mA for each
of the 15 VDD bumps, so the share of the top allows about 0.6 ohm from a bump
to the pins of a partition. Spreading from a single feed point on M8 and M9, at
0.4 ohm a square, takes about 0.4 ohm of that before vias and M7. Each bump pad
therefore feeds every M9 strap of its rail under it, along the pad's length
(modelled as points 2 um apart in the sign-off configuration).

10.3 Bumps and grid
-------------------

VDD and VSS bumps alternate in a checkerboard at 50 um pitch from (25, 25),
over the whole outline. Columns at x = 25, 75 and 125 um and rows at y = 25 to
475 um give 3 x 10 = 30 bumps, 15 for each rail. The bump at column ``i`` and
row ``j`` (both from 0) is VDD when ``i + j`` is even. Each bump is a pad of
about 16 um on M9. The top row (y = 475 um) lies 24 um inside the north edge,
so every pad is at full length.

The grid layers of each level are given in the following table.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - partition
     - M1, M2
     - rails along the rows
   * - partition
     - M5, M6
     - straps, the M5 pitch set with the routing of the network (section 12),
       and supply pins on M6. The banks' M4 rails join M5.
   * - top
     - M1, M2, M5, M6
     - rails and straps over the rows of the top in the spine, cap, channels
       and strip
   * - top
     - M7
     - straps that join the M6 pins of the partitions and the M6 of the top
   * - top
     - M8, M9
     - power only, with at least a quarter of each layer for each rail, and
       the bump pads on M9

11 Test
=======

All flops are scan flops, and all clock gates have their test enable on
``test_mode``. Chains never mix clock domains and never end on a synchronizer's
first stage. They are stitched after placement. The flops of each clock are
cut by height into one band per chain, and each chain runs east along the
upper half of its band and back west along the lower half, so that both of
its ends lie near the west edge. A chain therefore passes between branches of
its clock tree, behind different clock gates, wherever its flops lie.

No lockup latch is placed, and latches are kept out of mapping and repair. A
hop from one clock branch to another is an ordinary scan input path in mode
``shift``, where every clock gate is open. Hold repair after the clock tree,
and in the later repair stages, reads the constraints with ``scan_en`` left
free, so it repairs the hold of these paths too, and sign-off checks hold in
mode ``shift`` at every corner. The chains are given in the following table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - ``8p`` to ``8p+7``
     - partition ``p``
     - ``clk`` behind the root gate of the partition
   * - 32 to 35
     - top
     - ``clk``
   * - 36
     - top
     - ``pclk``

All 37 chains are on ``scan_in[36:0]`` and ``scan_out[36:0]``, and they shift
at 100 MHz in mode ``shift``. Chains within a level are balanced, and their
lengths follow from the scan netlist.

12 Risks
========

The requirements name four risks. Each is answered below.

1. The middle stages of the network throw 256-bit groups across each partition
   on the same M5 tracks that the grid needs. With lanes from north to south,
   each switch moves data north and south. At the worst horizontal cut the nine
   stages (distances 1, 2, 4, 8, 16, 8, 4, 2 and 1) carry about 1,000 nets. The
   columns of the network take about 40 um of the 67 um east of the bank field,
   which give 1,110 M3 and 830 M5 tracks. M5 straps of 0.12 um in VDD and VSS
   pairs every 5.4 um take about 6% of M5, and the worst cut uses about half of
   the vertical tracks.

2. The fill bus spans the top to reach all four partitions. It leaves the fill
   buffer through a register and is registered again beside each partition, so
   its longest run of about 420 um has a whole cycle (section 4). It runs on M5
   and M7 down the spine, where 36 um give 750 M5 and 562 M7 tracks. Its 523
   nets and the descriptor bus of about 50 use about half of them after the
   straps of the top.

3. The window and amount accumulators of each partition, together with the
   switch decode of the first stage, must close in one cycle. The window and
   amount of the next slice are added one slice ahead, so the read issue cycle
   starts from registers. The address of each bank is then a choice between
   ``L`` and ``L+1`` by the 3-bit quad, and the settings of the first segment
   depend only on the op and amount. The path ends at the banks' address pins,
   whose setup comes from the typical-only model. It is checked at the first
   synthesis.

4. The gate enable of each partition, from the sequencer of the top, must close
   in one cycle. The enable is computed one cycle ahead and registered beside
   the gate, which stands beside the clock pin of the partition. The path loses
   the insertion delay of the partition and keeps 500 ps for a short wire with
   the 350 ps insertion budget (section 6).
