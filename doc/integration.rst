============================
Lomond-swz integration notes
============================

1 Block
=======

Lomond-swz is placed on the west edge of a 128x128 systolic array, with its
east edge abutting the rows of the array, and is delivered as one hard block.
The ports, formats and registers are specified in the Lomond-swz interface and
register reference, and the structure and budgets in the Lomond-swz
specification. The outline and regions are given in section 9.1 of the
specification and the pin spans in section 9.3, and the LEF view carries the
same outline. These notes cover what an integrator needs beyond them.

The ports leave the block on the edges given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Order
   * - ``row_data``, ``row_valid``
     - east
     - M4
     - row order, row 0 at the north end, each partition's ``row_valid``
       among its rows
   * - ``fill_*``, ``cmd_*``
     - north
     - M5
     - command pins at the west end
   * - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``preset_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     -

The block uses M1 to M9. M8 and M9 carry only its power grid and bump pads.

2 Transfers
===========

The fill and command ports follow the valid/ready rule of section 2 of the
interface and register reference, and both ready outputs come from registers.
The APB port is an APB3 slave. An access crosses into ``clk`` and back, which
takes the number of ``pclk`` edges given in section 9.1 of that reference. An
access that meets a core reset does not cross, and the slave ends it by
itself with ``apb_pslverr``.

3 Programming descriptors
=========================

A descriptor is written over APB as ``STORE_LO[i]`` and then ``STORE_HI[i]``,
and the second write commits all 64 bits (section 9.3 of the interface and
register reference). The low word waits in one holding register that all
entries share, so only one master may write descriptors at a time.

Store accesses give way to commands for at most 8 ``clk`` cycles, so
programming the store during a stream costs at most one command cycle per
access.

4 Commands
==========

Commands dispatch in the order they are accepted. Without a FENCE, a FILL and a
PERMUTE of the same lines are unordered (section 11 of the interface and
register reference). The usual sequences are the following:

- To permute newly filled lines, send FILL, then a FENCE that names the fill
  engine and the partition, then the PERMUTE.
- To refill lines that are still being read, send the PERMUTE, then a FENCE
  that names the partition and the fill engine, then the FILL.
- Fill lines may be sent before or after their FILL command. A FENCE that
  names the fill engine waits until every accepted FILL has received and
  written all its lines, so the DMA must deliver them.

Lines may run at most 64 ahead of their FILL commands, and FILL commands at
most four ahead of their lines. ``fill_ready`` stays low while 64 lines wait
for their FILLs, and ``cmd_ready`` stays low while four FILLs wait for their
lines (sections 7 and 8.1 of the interface and register reference). A DMA must
not wait on one port for the other beyond that.

A FENCE also flushes the staging registers of the partitions that it names, so
that no line staged before it is served after it.

5 Full rate
===========

Each partition delivers one slice per cycle, 256 GB/s for the block, when the
descriptors sent to it and the command stream meet the conditions of section
8.2 of the interface and register reference. A partition without a free
credit holds ``cmd_ready`` low for every command, so the DMA must not send
one partition work faster than it runs. FILL and FENCE commands take command
cycles as well. One-slice descriptors in all partitions give 64 GB/s for the
block. Fill lines are accepted at one per cycle while the 64-line fill buffer
has room, and fills never slow the row outputs.

6 Clocks
========

``clk`` is the core clock at 1.0 GHz and ``pclk`` the APB clock at 100 MHz.
They are asynchronous to each other, and ``clk`` must be at least four times as
fast as ``pclk`` whenever the APB port or a reset is used. All crossings are
inside the block. The row, fill and command ports are timed to ``clk`` and the
APB ports to ``pclk``, with the delays outside the block given in section 6 of
the specification.

7 Resets
========

``rst_n`` resets the core and ``preset_n`` the APB slave. Both are active low
and asynchronous, and each is synchronized inside the block. Each must be held
low for at least 4 ``pclk`` periods (40 ns at 100 MHz) while both clocks run.
At power-up, start both clocks, hold both resets for at least that long and
release them in any order.

Either reset may also be applied alone. ``rst_n`` alone drops all commands,
queued descriptors and fill lines and clears ``CTRL`` and ``ERROR``, but keeps
the descriptor store. The DMA must therefore send again every line not yet
known to be written, including lines sent ahead of a FILL that had not been
accepted, together with their FILL commands. ``preset_n`` alone abandons an APB
access in progress and leaves commands, fills and row outputs running. Section
10.1 of the interface and register reference gives the exact effects.

``cmd_ready`` and ``fill_ready`` rise a few ``clk`` cycles after ``rst_n``
ends. APB accesses that meet a core reset end with ``apb_pslverr``, so software
should read ``ID`` until it returns without an error before it programs the
block after a core reset.

8 Modes and scan
================

The block is timed in two modes, whose settings are given in the following
table.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``, ``preset_n``
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - 0
     - 0
     - functional
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1
     - held at 1

All flops are on the 37 scan chains on ``scan_in[36:0]`` and
``scan_out[36:0]``. Chains 0 to 31 belong to the partitions (chain ``8p+k`` is
chain ``k`` of partition ``p``), chains 32 to 35 to the top's ``clk`` domain
and chain 36 to its ``pclk`` domain. Chains 0 to 35 shift on ``clk`` and chain
36 on ``pclk``. ``test_mode`` opens all clock gates.

9 Power and bumps
=================

The block runs from one supply, 0.70 V nominal. VDD and VSS bumps alternate at
50 um pitch over the whole outline, 30 in all, on pads of M9. Their positions
and the rule for which rail each carries are given in section 10.3 of the
specification, and the peak power in section 10.1. The IR limit of 3% at 1.25
times peak counts from the bumps, so the drop in the chip's grid above them is
outside it.

10 Hand-off views
=================

The views for chip integration are built by ``make`` from a clean checkout.
They are given in the following table.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block, with the partitions and macros merged
   * - LEF
     - abstract with pins, obstructions and the M9 bump pads
   * - Liberty
     - timing model for each corner (SS, FF and TT)
   * - netlist
     - gate-level Verilog of the routed block
   * - SPEF
     - parasitics for each corner
   * - SDC
     - one resolved file per mode and level, written by ``make views`` from
       the final layout (``build/lomond_swz/lomond_swz_func.sdc`` and
       ``build/lomond_swz/lomond_swz_shift.sdc`` for the block, and the same
       for ``swz_part``). Each is self-contained and refers to no other file.

Which views have been built, and which levels are signed off, is stated at the
front of the repository beside its table of targets and results.
