===========================================
Lomond-swz interface and register reference
===========================================

1 Overview
==========

Lomond-swz feeds the 128 rows of one 128x128 BF16 systolic array. It takes
64-bit commands and 512-bit fill lines from the matrix core's DMA, stores
operand lines in four partitions (``swz_part``), and delivers one permuted
32-lane slice per partition per ``clk`` cycle on the row outputs. This
document gives everything that is visible at the ports of ``lomond_swz`` and
of ``swz_part``, at cycle level where a test needs it.

All buses are little-endian. A lane is 16 bits. Lane ``j`` of a 512-bit line
is bits ``16j+15:16j``.

2 Top-level ports
=================

The ports of ``lomond_swz`` are listed in the following table. Directions are
seen from the block. Every ``clk`` output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``row_data``
     - out
     - 2048
     - ``clk``
     - Row ``r`` of the array is ``row_data[16r+15:16r]``
   * - ``row_valid``
     - out
     - 4
     - ``clk``
     - Bit ``p`` qualifies rows ``32p`` to ``32p+31``
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill line valid
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - Fill line, lane ``j`` in bits ``16j+15:16j``
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill buffer can take a line
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - Command valid
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - Command, section 4
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - Command accepted when high with ``cmd_valid``
   * - ``apb_paddr``
     - in
     - 13
     - ``pclk``
     - APB3 byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - APB3 write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - APB3 read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - APB3 transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 error, valid with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - Opens every clock gate, held at 1 in scan modes
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 37
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - both
     - Scan chain outputs

Both handshakes follow the valid/ready rule: a transfer happens on a rising
``clk`` edge at which valid and ready are both high. ``cmd_ready`` and
``fill_ready`` come from registers and never depend on ``cmd_valid`` or
``fill_valid`` in the same cycle. A source may raise valid without waiting
for ready, and must hold valid and data until the transfer.

The scan chains are assigned as follows. Chain ``8p+k`` (``k`` = 0 to 7) is
chain ``k`` of partition ``p``, chains 32 to 35 are the top's ``clk`` chains
and chain 36 is the top's ``pclk`` chain. The chains are stitched after
placement. In the RTL ``scan_out`` is driven low.

3 Data organization
===================

3.1 Lines and banks
-------------------

Each partition stores 128 lines of 32 lanes. Bank ``b`` (0 to 7) holds lanes
``4b`` to ``4b+3`` of every line at entry ``line``, with lane ``4b+m`` in bits
``16m+15:16m`` of the 64-bit bank word.

3.2 Windows
-----------

A window is a 10-bit address ``{line[6:0], quad[2:0]}``. Window ``{L, q}``
covers lanes ``4q`` to 31 of line ``L`` followed by lanes 0 to ``4q-1`` of line
``(L+1) mod 128``. Window lane ``j`` is therefore lane ``(4q+j) mod 32`` of line
``L`` when ``4q+j < 32`` and of line ``L+1`` otherwise. Bank ``b`` is read at
line ``L`` when ``b >= q`` and at line ``L+1`` otherwise, so a window reads in
one cycle with one access per bank. Window addresses wrap modulo 1024.

3.3 Rows
--------

Partition ``p`` drives rows ``32p`` to ``32p+31``. Output lane ``i`` of
partition ``p`` is row ``32p+i``, on ``row_data[512p+16i+15:512p+16i]``.

4 Commands
==========

A command is one 64-bit word on ``cmd_data``. Bits 63:62 give its type, as
listed in the following table. Bits that a type does not use are ignored and
should be written as zero.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Fields
     - Action
   * - PERMUTE
     - 0
     - ``[8:0]`` descriptor index, ``[19:16]`` partition mask
     - Queues descriptor ``index`` in each partition whose mask bit is set
   * - FILL
     - 1
     - ``[6:0]`` first line, ``[14:8]`` line count minus one, ``[17:16]`` partition
     - Writes the next ``count`` fill lines into lines ``first`` to
       ``first+count-1`` (mod 128) of the partition
   * - FENCE
     - 2
     - ``[19:16]`` partition mask, ``[20]`` fill engine
     - Holds later commands until every named unit is idle, then flushes the
       staging register of every named partition
   * - reserved
     - 3
     -
     - Accepted with no effect, and sets ``ERROR.BAD_CMD``

Commands dispatch in the order accepted. A PERMUTE with an empty mask and a
FENCE that names nothing have no effect on the partitions or the fill engine.

The descriptor index in ``cmd_data[8:0]`` is captured in every cycle, and the
descriptor store is read at that index in the next cycle wherever
``cmd_ready`` was high. The read data are used only for an accepted PERMUTE.

5 Descriptors
=============

A descriptor is a 64-bit entry of the descriptor store, with the fields
listed in the following table. Bits 63:40 are stored and read back over APB,
and are otherwise ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op``
     - 0 ROTATE, 1 SHIFT, 2 STRIDE, 3 reserved
   * - 11:2
     - ``base``
     - Window of slice 0, ``{line[6:0], quad[2:0]}``
   * - 21:12
     - ``step``
     - Window increment per slice, two's complement, mod 1024
   * - 26:22
     - ``amount``
     - Amount of slice 0
   * - 31:27
     - ``amount_step``
     - Amount increment per slice, mod 32
   * - 39:32
     - ``count``
     - Number of slices minus one (1 to 256 slices)

Slice ``k`` (``k`` = 0 to ``count``) reads window ``(base + k*step) mod 1024``
with amount ``a = (amount + k*amount_step) mod 32``. The slices of one
descriptor leave the partition in order of ``k``, and the descriptors queued
in one partition leave in the order of their PERMUTE commands.

6 Operations
============

Each slice produces 32 output lanes from the 32 lanes ``W[0..31]`` of its
window. The operations are defined in the following table, for output lane
``i`` and amount ``a``.

.. list-table::
   :header-rows: 1

   * - Op
     - Code
     - Output lane ``i``
   * - ROTATE
     - 0
     - ``W[(i + a) mod 32]``
   * - SHIFT
     - 1
     - ``W[i + a]`` where ``i + a < 32``, else zero
   * - STRIDE
     - 2
     - ``W[(i mod R) * C + i / R]``, with ``c = 1 + (a mod 4)``, ``C = 2^c``,
       ``R = 32 / C`` (integer division)
   * - reserved
     - 3
     - As ROTATE; ``ERROR.OP3`` is set when the descriptor is dispatched

STRIDE reads the window as an ``R`` x ``C`` matrix stored by rows and outputs
it by columns, so ``c`` = 1 to 4 gives the transposes of 16x2, 8x4, 4x8 and
2x16 blocks. Every slice of every operation needs exactly one window, so
every mix of operations runs at one slice per cycle.

7 Fill
======

The fill port writes lines into the 64-line fill buffer, a first-in first-out
queue. ``fill_ready`` is high when the buffer has room for a line in that
cycle, counting every line already accepted, and low in reset.

Fill lines are assigned to FILL commands in command order. FILL number ``n``
takes the ``count`` lines that follow those of FILL ``n-1`` in the fill
stream, whether they arrive before or after the command. The fill engine
drains one line per cycle from the buffer into the banks of the named
partition, in stream order. Up to 4 accepted FILL commands wait in the fill
engine's queue.

The fill engine is idle when its queue is empty and every line of every
accepted FILL has been written into its bank.

8 Sequencing
============

8.1 Dispatch and credits
------------------------

An accepted PERMUTE reaches a partition's descriptor queue three cycles after
it is accepted. Each partition holds up to 4 queued descriptors beside the
one it is running, and has five credits, one for each. A PERMUTE takes one
credit of each partition that it names at the edge that accepts it. The
credit is free again for a command accepted ``BENES_RANKS`` edges before the
edge that loads the descriptor's last slice into the row output register. A
FILL takes one of the four entries of the fill engine's queue at the edge
that accepts it. The entry is free again for a command accepted at the edge
after the one that reads the FILL's last line from the fill buffer. FENCE and
reserved commands take neither.

``cmd_ready`` is low in a cycle in which one of the following holds, and high
in every other cycle:

- a partition has no free credit;
- the fill engine's queue has no free entry;
- a FENCE holds (section 8.3);
- an APB store access that has waited 7 cycles holds it low for one cycle
  (section 9.3);
- the core is in reset (section 10.1).

Credits and queue entries count every command accepted up to the start of
the cycle, each by its own type and mask. A PERMUTE counts against the
partitions that it names and a FILL against the queue.

8.2 Full rate
-------------

The command port and the store give at most one descriptor per cycle, and a
PERMUTE to several partitions counts once. Each partition delivers one slice
per cycle, back to back, when the following hold:

- the descriptors sent to it average at least four slices, or at least five
  while APB store accesses run;
- no run of ``k`` consecutive descriptors sent to it holds fewer than
  ``4k - 8`` slices;
- the command stream keeps pace.

The command stream keeps pace when it offers each partition its next descriptor
early enough to be accepted at least ``6 + BENES_RANKS`` edges before the edge
that follows the partition's previous slice (section 8.4), and on average
offers no partition more than one slice of work per cycle. A partition without
a free credit holds ``cmd_ready`` low for every command (section 8.1), so a
partition that is offered work faster than it runs stops the others. PERMUTEs
sent to the four partitions in turn, one per cycle, keep pace when each
partition's descriptors average four slices.

One-slice descriptors in all four partitions give one slice per cycle for the
block, 64 GB/s. One-slice PERMUTEs that name all four partitions are taken at
five in every six cycles, since the five credits of a partition cover a
credit loop of six cycles.

8.3 FENCE
---------

A FENCE is accepted like any other command and then holds ``cmd_ready`` low
until every named partition is idle and, where bit 20 is set, the fill engine
is idle. A partition is idle when it has no queued or running descriptor, no
descriptor on its way from the top, and no slice in its pipeline. The top
then sends ``flush`` to every named partition, which clears both staging
valid flags, and raises ``cmd_ready`` again. A command accepted after the
FENCE reaches each partition after the flush.

A partition becomes idle at the edge after the one that loads its last slice
into the row output register. The fill engine becomes idle at the edge that
writes its last line into a bank. ``cmd_ready`` is high again after the later
of two edges: the third edge after the one that accepts the FENCE, and the
second edge after the last named unit becomes idle. Another condition of
section 8.1 can hold it low for longer. A FENCE that names nothing therefore
holds ``cmd_ready`` low for three cycles.

A FENCE waits as long as a named FILL waits for its fill lines.

8.4 Latency
-----------

Latency is counted from the ``clk`` edge that accepts a PERMUTE on an idle
block to the edge that loads its first slice into the row output register,
after which ``row_valid`` is high. It is ``6 + BENES_RANKS`` cycles for every
operation, 10 at the chosen ``BENES_RANKS`` of 4. On a busy partition, a
descriptor's first slice is loaded at the later of ``6 + BENES_RANKS`` edges
after its acceptance and one edge after the partition's previous slice. The
stages are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Command accepted, store index captured
   * - 1
     - Store read
   * - 2
     - Descriptor in the dispatch register beside the partition
   * - 3
     - Partition input register and descriptor queue
   * - 4
     - Window and amount accumulators, bank read issue, first switch decode
   * - 5
     - Bank read, quad rotate, staging register
   * - 6 to 5+R
     - Network register ranks
   * - 6+R
     - Row output register

9 APB
=====

9.1 Transfers
-------------

The APB port is an APB3 slave. An access crosses into the ``clk`` domain and
back, so it completes 5 to 17 ``pclk`` edges after the edge that ends its setup
phase. While the ``pclk`` side sees the core in reset (section 10.1), the slave
answers by itself. An access that starts then is not passed to the ``clk``
domain and completes with ``apb_pslverr`` one edge after the edge that ends its
setup phase, with no wait state. ``apb_paddr[1:0]`` are ignored. ``apb_prdata``
is zero in a write and in any access that ends with ``apb_pslverr``.

9.2 Address map
---------------

The address map is given in the following table. An address not listed
answers with ``apb_pslverr`` and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000 + 8i``
     - ``STORE_LO[i]``
     - RW
     - none
     - Bits 31:0 of descriptor ``i`` (``i`` = 0 to 511)
   * - ``0x0004 + 8i``
     - ``STORE_HI[i]``
     - RW
     - none
     - Bits 63:32 of descriptor ``i``
   * - ``0x1000``
     - ``ID``
     - RO
     - ``0x5357_0100``
     - Block identifier
   * - ``0x1004``
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``GATE_OFF``: holds every partition's root clock gate open
   * - ``0x1008``
     - ``STATUS``
     - RO
     - see below
     - Bits 3:0 ``PART_BUSY``, bit 4 ``FILL_BUSY``, bit 5 ``FENCE_WAIT``,
       bits 12:6 ``FILL_LEVEL``
   * - ``0x100C``
     - ``ERROR``
     - RW1C
     - 0
     - Bit 0 ``OP3``, bit 1 ``BAD_CMD``

``PART_BUSY[p]`` is high while partition ``p`` is not idle (section 8.3).
``FILL_BUSY`` is high while the fill engine is not idle. ``FENCE_WAIT`` is
high while a FENCE holds. ``FILL_LEVEL`` is the number of lines in the fill
buffer, 0 to 64. Unused bits read as zero and ignore writes. A write to
``ID`` or ``STATUS`` completes without an error and has no effect.

9.3 Descriptor store access
---------------------------

The store's macros are single-port and have no write mask, so a descriptor
is written in two accesses. A write to ``STORE_LO[i]`` loads a holding
register and leaves the store unchanged. A write to ``STORE_HI[i]`` writes
``{pwdata, holding register}`` into entry ``i`` in one store cycle, so the
sequencer never reads half of a new descriptor. The holding register is
shared by all entries and is not reset. A read of either half reads the
entry in one store cycle.

The store serves the command port first. An APB store access takes the
first ``clk`` cycle that follows a cycle with ``cmd_ready`` low, and one that
has waited 7 cycles makes ``cmd_ready`` low for one cycle and takes the cycle
after it. An access to an idle command port with ``cmd_ready`` high therefore
waits 8 cycles.

10 Clocks, resets and modes
===========================

10.1 Resets
-----------

Each reset is synchronized into its own domain by two flip-flops and into
the other domain by two more, and the logic behind it uses synchronous
resets. Each reset must be held low for at least 4 ``pclk`` periods (40 ns at
100 MHz) while both clocks run. The following table gives what a reset of one
domain alone does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - ``cmd_ready`` and ``fill_ready`` are low after the fourth ``clk`` edge
       that follows the fall of ``rst_n``, and ``row_valid`` after the fifth,
       counting one edge that a synchronizer may lose. A command or fill line
       accepted at one of those edges is dropped. The descriptor queues,
       credits, fill buffer, fill engine, FENCE, staging valid flags, ``CTRL``
       and ``ERROR`` are cleared, and every partition's root clock gate is
       held open. The store contents, the holding register and the bank
       contents keep their values. An APB access started while ``rst_n`` is
       applied ends with ``apb_pslverr`` and is never performed, even where
       its setup phase begins before the ``pclk`` side has seen the reset. One
       pending when ``rst_n`` asserts either completes normally, performed
       once, or ends with ``apb_pslverr``, and it is never performed after
       ``rst_n`` ends.
   * - ``preset_n``
     - ``apb_pready`` and ``apb_pslverr`` are low, and the APB handshake is
       cleared on both sides. An access in progress is abandoned and may
       already have been performed. One that its master holds through
       ``preset_n`` is served as an access that starts when ``preset_n`` ends.
       The ``clk`` side starts no access until ``preset_n`` has ended.
       Commands, fills and row outputs go on.

An access that ends without ``apb_pslverr`` has been performed exactly once,
unless its master held it through ``preset_n``. One that ends with
``apb_pslverr`` while ``rst_n`` is applied may or may not have been
performed. The ``pclk`` side sees ``rst_n`` through a synchronizer, so an
access that starts up to 3 ``pclk`` cycles after ``rst_n`` ends can still end
with ``apb_pslverr``. Software therefore reads ``ID`` until it answers without
an error. No port accepts a transfer while the logic behind it is in reset.

10.2 Modes
----------

In mode ``func`` ``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz. In mode
``shift`` both run at 100 MHz, ``scan_en`` and ``test_mode`` are 1 and both
resets are inactive. Outside mode ``shift``, ``clk`` must be at least four
times as fast as ``pclk``, because the reset scheme of the APB handshake
relies on the ``clk`` side seeing a reset before the ``pclk`` side can move
its request.

11 Requests that meet
=====================

The outcome of requests that meet on one address or resource is given in the
following table.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Bank read and bank write of one entry in one cycle
     - The read returns the old data.
   * - FILL and a later PERMUTE of its lines, no FENCE between
     - Order free: each lane may come from the old or the new line.
   * - FILL, FENCE naming the fill engine and the partition, then PERMUTE
     - The PERMUTE reads the new lines.
   * - PERMUTE and a later FILL of its lines, no FENCE between
     - Order free.
   * - PERMUTE, FENCE naming the partition and the fill engine, then FILL
     - The PERMUTE reads the old lines.
   * - Slice window equal to a valid staged window
     - Served from the staging register with no bank read. The lines are
       those read when the window was staged, until a flush or reset.
   * - APB write of a descriptor and a PERMUTE of it
     - Ordered by store cycle. A PERMUTE accepted after the write's
       ``apb_pready`` reads the new descriptor, one accepted before the
       access starts reads the old, and one in between reads either, never
       a mix.
   * - APB store access and a command in one cycle
     - The command is served; the access waits, at most 8 cycles.
   * - ``ERROR`` bit set by a command while a write of 1 clears it
     - The bit stays set.

12 Partition ports
==================

The ports of ``swz_part`` are listed in the following table. Every input is
driven by a register of the top placed beside the partition, and every
output comes from a register inside it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Partition clock, gated by the top's root clock gate
   * - ``rst_sync_n``
     - in
     - 1
     - Synchronized core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - Descriptor valid, one cycle per descriptor
   * - ``desc_data``
     - in
     - 40
     - Descriptor bits 39:0 (section 5)
   * - ``flush``
     - in
     - 1
     - One-cycle pulse that clears both staging valid flags
   * - ``desc_done``
     - out
     - 1
     - One-cycle pulse when the last slice of a descriptor issues its read,
       returning a credit
   * - ``busy``
     - out
     - 1
     - High while a descriptor is queued or running or a slice is in the
       pipeline
   * - ``wr_en``
     - in
     - 1
     - Bank write of one line
   * - ``wr_line``
     - in
     - 7
     - Line written
   * - ``wr_data``
     - in
     - 512
     - Line data, lane ``j`` in bits ``16j+15:16j``
   * - ``row_data``
     - out
     - 512
     - Output lane ``i`` in bits ``16i+15:16i``
   * - ``row_valid``
     - out
     - 1
     - Qualifies ``row_data``
   * - ``test_mode``
     - in
     - 1
     - Test enable of every clock gate
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, driven low in the RTL

The partition takes ``desc_valid``, ``flush`` and the bank write into its
input register one edge after the top drives them. A flush and a descriptor
may arrive in one cycle, and the flush then acts first. ``desc_done`` rises
for one cycle when the last slice of a descriptor issues its read, and the
top returns the credit on it. ``busy`` falls in the cycle after the last
slice has been loaded into the row output register.

12.1 Staging register
---------------------

The staging register holds two windows, ``cur`` and ``prev``, each with its
window address and a valid flag. A slice whose window equals a valid staged
window is served from it with no bank read. Otherwise the banks are read,
``prev`` takes the old ``cur`` and ``cur`` takes the new window. Reset and
``flush`` clear both valid flags.
