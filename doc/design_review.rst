========================
Lomond-swz design review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each finding
was worked through as a concrete failing case, and the plan was changed as
given below. No requirement was relaxed. DR-1 to DR-12 are the findings of that
review, DR-13 is a change made while fixing them, and DR-14 to DR-17 came from
a second reading of the fixed plan. DR-18 is a change made after RTL freeze
for a timing miss of the routed top; it has not been through a second review.

Tests are runs of the top-level testbench (``test=...``), the unit testbenches
of the network (``swz_benes_tb``) and the partition (``swz_part_tb``), or
implementation runs. The status column gives what had been run when the table
was last updated: the twelve bench runs and the unit testbenches on the RTL,
``make fourstate``, and the placed layouts of both levels.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1 Short descriptors starve the partitions
     - Each partition runs its own one-slice descriptors, so each slice
       needs a PERMUTE. One command and one store read per cycle feed one
       partition a cycle, 64 GB/s instead of 256, and a two-deep queue also
       stalls on the credit loop.
     - high
     - Full rate is specified for descriptors that average at least four
       slices per partition, five with APB store traffic, where no run of
       ``k`` descriptors holds fewer than ``4k - 8`` slices, with a PERMUTE
       to several partitions counted once. Five credits per partition cover
       the credit loop, and the ready decision counts each accepted command
       by its own type and mask.
     - ``test=peak``, ``test=mixed``, ``test=apb``, ``test=one_slice``
     - passes
   * - DR-2 Stale staged data
     - PERMUTE stages window {5,0}, FILL writes line 5, FENCE orders it, and
       a second PERMUTE of {5,0} matches the staged window and returns the
       old line. After reset, unknown staged data match a reset address.
     - high
     - Valid flags on both staged windows, cleared by reset and by the flush
       of a FENCE that names the partition.
     - ``test=review``, ``test=reset_core``
     - passes
   * - DR-3 SHIFT took a window from the previous descriptor
     - A SHIFT after a STRIDE that ended at {77,2} put lines 77 and 78 into
       its output lanes.
     - high
     - First fixed by a priming read, then replaced by the SHIFT of DR-16,
       which uses only its own fetched window.
     - ``test=ops``, ``test=review``
     - passes
   * - DR-4 APB store access against sequencer priority
     - With a PERMUTE every cycle, an APB store read waits for the whole
       stream. The store has no write mask, so a 32-bit write would be a
       read-modify-write.
     - medium
     - An APB store access that has waited 8 cycles takes the next store
       cycle. A descriptor is held by its low word and committed as 64 bits
       by its high word.
     - ``test=apb``
     - passes
   * - DR-5 Lane order lost at the bank outputs
     - Window {5,1} leaves the lanes of bank 0 (line 6) in staging lanes 0 to
       3, so STRIDE settings computed from the op alone select the wrong
       lanes.
     - medium
     - The bank outputs are rotated by ``q`` quads, so staging holds each
       window in lane order.
     - ``test=ops`` (each op at all eight quad offsets), ``swz_part_tb``
     - passes
   * - DR-6 A reset of one side broke the APB handshake
     - ``rst_n`` alone clears the acknowledge toggle while a request is
       pending, and after reset the ``clk`` side performs an access that the
       APB side had already ended with an error. ``preset_n`` alone invents a
       request.
     - high
     - First fixed by loading each toggle from the other side, which failed
       in turn (DR-15). Both toggles are now held at 0 in either reset, and
       an access pending in core reset ends with ``apb_pslverr``.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
     - passes
   * - DR-7 Idle gating stopped the partitions' reset
     - During ``rst_n`` all partitions are idle, their root gates stay closed,
       and ``row_valid`` and the queue keep their power-up values.
     - medium
     - The root gates are held open in core reset.
     - ``make fourstate`` (four-state simulation through reset), and
       ``test=reset_core`` for reset in mid-traffic
     - passes
   * - DR-8 STRIDE amounts and op 3 undefined
     - Amount 5 or more gives ``c`` = 6 and ``R`` = 1/2, and op 3 has no
       result, so the reference model cannot predict the rows.
     - medium
     - ``c = 1 + (a mod 4)``. Op 3 runs as ROTATE and sets ``ERROR.OP3``.
     - ``test=ops`` (all amounts and op 3), ``swz_benes_tb`` (exhaustive)
     - passes
   * - DR-9 The IR share of the top could not be met
     - At 188 mW, the earlier 1.2% at the top allows under half an ohm from
       a bump to the partitions' pins, and spreading from one feed point on
       M8 and M9 (0.4 ohm a square) takes about 0.4 ohm before vias and M7.
     - high
     - The 2.4% at peak is shared as 1.8% at the top and 0.6% in a
       partition. Each bump pad feeds every M9 strap under it, and
       each rail has at least a quarter of M8 and M9.
     - IR analysis of the grid of the top with the bump map, recorded in
       the run table, then the sign-off IR check at both levels
     - sign-off ``ir``: partition 0.457% (VDD) and 0.500% (VSS) against
       0.6%, met, with M5 straps every 5.4 um and the banks' clock buffers
       kept off the row ends at the die edges (run route-part-10); top 5.22%
       and 5.64% against 1.8%, missed, with each pad fed along its length
       (runs route-top-5 to route-top-10). M8 and M9 alone drop 4.3% at the cap's north-east
       corner (read on route-top-2) at the measured 456 mW, 2.4 times the
       188 mW planned. Estimates on typical-only macro views.
   * - DR-10 Too few tracks through the bank field
     - The banks block M1 to M4, so up to 576 nets at one cut must cross in
       the 24.8 um that two bank rows leave in a 92 um partition, 516 M4
       tracks.
     - medium
     - Partitions of 112 x 104 um leave a 36.8 um channel, 766 M4 tracks.
     - Global-route congestion map of the placed partition
     - 0 overflow at global route of the placed and of the routed
       partition; in route-part-3 M2 38.1%, M3 39.4%, M4 18.1%, M5 11.3%
       (``runs/partition_backend.rst``, section 3)
   * - DR-11 No room for growth in the partition
     - Sized at 46% on the synthesis estimate, the partition reaches 48 to
       52% after scan, repair and the clock tree.
     - medium
     - The outline is sized at 41% on the estimate and set again after the
       first synthesis, so that it is 46% as placed.
     - ``scripts/check_floorplan`` on the placed partition
     - passes, 45.9% placed
   * - DR-12 Latency table against the floorplan
     - A command input register in the north cap moves each stage one edge
       later, and four ranks with a first SHIFT then exceed 10 cycles.
     - medium
     - The descriptor index goes straight to the store, which stands beside
       the command pins. SHIFT no longer needs a priming read (DR-16).
     - ``test=latency`` (each op on an idle block)
     - passes
   * - DR-13 Root gate moved into the top
     - Inside the partition, the enable pin of the gate ends a port path at the
       clock root, one insertion delay ahead of the registers whose mean
       arrival the port budget counts from, so the budget is short by that
       delay and the port skew limit fails.
     - medium
     - The gate stands in the top beside the partition's clock pin. Its
       enable is computed one cycle ahead and registered beside it.
     - ``test=idle``, ``test=review``, and gating setup in the sign-off
       timing of the top
     - passes
   * - DR-14 FENCE flush lost on a gated partition
     - A FENCE's flush reaches a partition whose root gate has already
       closed. The staging valid flags stay set, and old data are served
       after FILL and FENCE.
     - high
     - The gate opens while a flush for the partition is being sent.
     - ``test=review`` (FENCE on a gated partition)
     - passes
   * - DR-15 APB toggles copied each other in reset
     - With each side loading its toggle from the other, the three toggle
       flops rotate for as long as both resets last. After ``preset_n``
       alone the request returns to an old value that the core takes as a
       new request.
     - high
     - Both toggles and their synchronizers are held at 0 while either reset
       is seen. In the ``pclk`` domain the core reset wins over an
       acknowledge, and an access pending or starting in core reset ends
       with ``apb_pslverr``. ``clk`` must be at least four times as fast as
       ``pclk``.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``,
       ``make fourstate``
     - passes
   * - DR-16 SHIFT needed two bank reads
     - SHIFT over windows W and W+8 read two windows for each slice that did
       not continue a stream. Alternating short ROTATE and SHIFT descriptors
       gave 8 slices in 9 cycles, and SHIFT with a window step of 16 ran at
       half rate.
     - high
     - SHIFT is defined on one window with zeros shifted in. Each op needs
       one window per slice, and latency is the same for all.
     - ``test=mixed`` (SHIFT with arbitrary windows and steps at full rate),
       ``test=ops``
     - passes
   * - DR-17 Partition clock ran while a FILL waited
     - The root gate stayed open while a FILL for the partition waited for
       fill data, which is the state that the idle limit covers.
     - medium
     - The gate opens for a fill only while a line for the partition leaves
       the fill buffer or sits in its fill bus register.
     - ``test=idle`` (FILLs outstanding without fill data), then idle power
       on the final netlist
     - passes
   * - DR-18 Store address selected by ``cmd_valid``
     - The store's address mux was selected by the accept, so ``cmd_valid``
       reached the macro's address pins. With 550 ps of input budget, the
       macro's 50 ps of hold and 5% derate on clock paths that share only
       their root, that path needed at least 130 ps at FF and at most about
       310 ps at SS, which no delay met (route-top-10, -83.3 ps of hold).
     - high
     - The mux is selected by a register. The index legs from the port
       kept the same kind of window (route-top-31: -15.3 ps of setup and
       -10.7 ps of hold at the store), so the store now reads one cycle
       after the port, at the index in the command register, with the
       registered ``cmd_ready`` as select, and latency is 10 cycles. An APB
       store access takes a cycle with no command read, forcing one after
       7 cycles of waiting.
     - ``test=apb``, ``test=peak``, ``test=latency``, sign-off timing of
       the routed top
     - passes (route-top-33)
