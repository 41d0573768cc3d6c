# lomond-swz

Lomond-swz is the operand swizzle network on the west edge of one 128x128 BF16
systolic array. It takes 64-bit commands and 512-bit fill lines from the
matrix core's DMA, keeps operand lines in four copies of one hardened
partition (`swz_part`, 32 rows each), and delivers one permuted 32-lane slice
per partition per cycle (ROTATE, SHIFT or STRIDE through a pipelined 32-port
Benes network), 256 GB/s at 1.0 GHz. The top (`lomond_swz`) holds the fill
port and 64-line fill buffer, the 512-entry descriptor store, the sequencer
and an APB3 port. The implementation is ASAP7, with 42 SRAM macros.

![swz_part routed](doc/images/swz_part_routed.png)

The routed partition of run `route-part-10`, drawn by `scripts/layout_png.py`
from its final DEF; the routed top of run `route-top-28` is
`doc/images/lomond_swz_routed.png`. Both pictures are generated files, made
by the final stage (`make final`).

## Status

The partition `swz_part` is **signed off**: run `route-part-10` gave
SIGNOFF PASS with 27 checks. The block as a whole is **not signed off**:
the top's run `route-top-28` gives SIGNOFF OPEN: 28 checks pass and only
static IR is open, as a `tool:` row; the own clock slew, flat timing and
IR margin checks miss. The figures below come from the
runs `route-part-10` and `route-top-28` (`runs/`); the top's flow is that
of commit d40deb8, on the RTL of commit 41b01b8. The fresh-clone run of
`.ci/run` at commit 666d5a5 passed its 14 steps in 11 minutes (the later
commits change records only). The sign-off's IR item was tried again on
route-top-28 with signoff 1.6d and read the same figures.

The partition (run `route-part-10`) passes every check of the command:
worst setup +67.3 ps and hold +9.6 ps over every corner and mode, static IR drop
0.457% (VDD) and 0.500% (VSS) against its 0.6% share, clocks, electrical,
routing with no marker, DRC and LVS (`runs/partition_backend.rst`,
sections 10 and 11).

The top (run `route-top-28`, on route-part-10's views) is built on a denser
top grid (M5 pairs every 5.4 um, M7 pairs every 3.6 um) with the root
gates' enable logic fenced by each partition, and closed after routing by
the stage `window` (`flow/common/window.tcl`), which runs twice. It
centres the macro pins that the input ports feed, and registers within
2 ps of a miss, in their setup and hold windows: it gives a pin that lacks
setup its own leg off a shared hold cell, steps hold cells down a ladder,
sizes cells on the path, puts a delay cell in front of a register pin
short of hold, and moves a macro's or a register's clock by one trim
buffer, judged pin by pin on sign-off's port references at both corners.
The second pass reads the first pass's routed and extracted database and
takes what that route moved. Sign-off of route-top-28 meets every slack
item: setup +6.2 ps at SS, hold +13.5 ps at SS, +8.0 ps at TT and +2.3 ps
at FF in both modes, with clocks, electrical, routing with no marker, DRC
and LVS passing (`runs/top_backend.rst`, section 23).

Static IR drop: the command reads 4.26% and 3.66% against 1.8% at 456.0 mW,
but it counts each SRAM macro at its kit model's power plus the
requirements' figure (8.6 mW a bank against 3 mW), which the
configuration cannot undo (tried again with signoff 1.6d: same figures),
so the item is a `tool:` row. The own check `make ir_spec`, with each
macro at the requirements' figure, stands in and passes on route-top-28:
1.73% (VDD) and 1.59% (VSS) at the top against its 1.8% share, and 2.74%
and 2.61% over both levels at 1.25 times peak against 3% (sections 20 to
23). `make ir_margin`, which sums the command's own figures, misses
(5.90% and 5.21%).

`make clockslew` misses on route-top-28 at two buffers of the top's tree,
249.0 ps and 129.8 ps against the SDC's 80 ps clock-path limit (sign-off's
clocks check reads the registers' clock pins and passes). The cause is
known: `repair_clock_nets` laid chains of wire buffers straight across
partition 1 and partition 0, the legalization moved them to the strips
beside the partitions, and one hop of 122 um was routed along the channel
on M2. A trial top (route-top-27) rebuilds such chains round the
partitions after the tree and reads at most 72.6 ps on its routed tree,
but moves the APB branch and the store's windows and is not closed; its
flow is kept on the branch `trial/clock-chains` (section 23). A second
trial, route-top-29, with the tree's clock wire estimate scaled to
extraction, matched the routed mean but spread the routed branches from
-136 to +100 ps round it and missed setup by 105 ps after its ECO, so it
was stopped and the scale was not kept (section 24.5); the branches of
both trials come out of routing 40 to 65 ps away from their placement
estimates, global-route parasitics take only about a quarter of that
out (section 24.7), and balancing the tree on its own detailed route is
the next step. `make flat_timing` reads -13.9 ps of setup at SS on 16 input paths,
since flat timing's mean clock arrival, which the port budgets follow,
takes in the partitions' registers and lies later than the top's own: the
partitions' registers come 12.3 ps after the top's on average, and the
same flat session timed against sign-off's own reference pins reads
+0.03 ps of setup and +13.5 ps of hold at SS (section 24.6). Every open item
stands in `signoff/pending` with its figure. The runs are recorded in
`runs/` (`partition_backend.rst`, `top_backend.rst`, and the command's own
record, `runs/signoff.csv`). RTL freeze is declared below.

Each level's flow runs at a pinned thread count (7 for the partition, 8
for the top; `Makefile`), since the placer's result depends on it. At
that count the stages up to placement repeat byte for byte from a fresh
clone, but detailed placement's mirroring after the clock tree does not
(4,452 against 4,451 cells mirrored in two runs of the same inputs), so a
rebuild from a clean checkout gives a database of its own, not
route-part-10's. `make signoff` in a fresh clone of 7d7ac72 (run clean-1,
3 hours 13 minutes, `runs/clean_rebuild.rst`) rebuilt both levels and ran
every check: the rebuilt partition gave SIGNOFF PASS again (+68.8 ps setup,
+9.3 ps hold), but the top, placed afresh on its views, missed setup by
72.1 ps (partition 3's gate enable) and hold by 27.3 ps (the store's
address), so the top's closure does not yet repeat from a clean checkout. A
fresh clone of df9c77c (run clean-4) rebuilt the partition to its views
in 78 minutes and gave SIGNOFF PASS again with the same figures (+68.8 ps,
+9.3 ps); its top was stopped in detailed routing to free the cores for
route-top-29 (`runs/clean_rebuild.rst`, section 4).

The targets of the requirements are compared with the measured results in the
following table.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 256 GB/s | 256.0 GB/s | bench `test=peak`, sign-off bench check of route-top-28, 41b01b8 | met on RTL |
| Latency, read issue to row output | at most 10 cycles | 9 cycles for every op | bench `test=latency`, same | met on RTL |
| One-slice descriptors | rate stated by the specification | 64.0 GB/s, as stated | bench `test=one_slice`, same | met on RTL |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | partition +67.3 ps; top +6.2 ps (func), +688.6 ps (shift) | sign-off slack, route-part-10 and route-top-28 (d40deb8) | met |
| Hold at FF and SS, 8 ps | WNS >= 0 | partition +9.6 ps; top +2.3 ps at FF, +13.5 ps at SS, +8.0 ps at TT, both modes | same | met |
| Clock-path slew | at most 80 ps (SDC); sign-off 60 ps at TT | partition 52.0 ps at SS; top 249.0 ps at SS at one tree buffer (`wire11745/A`) and 129.8 ps at another, every other tree pin within 80 ps (sign-off at the registers' clock pins, TT: 27.8 and 38.4 ps); trials route-top-27 and route-top-29 72.6 and 84.3 ps at SS on their routed trees (not closed) | `make clockslew` and sign-off clocks, route-part-10 and route-top-28 | partition met; top missed (own check) |
| Clock port skew | 50 ps | partition 19.2 ps; top 36.2 ps at SS, 47.0 ps at FF | sign-off clocks, route-part-10 and route-top-28 | met |
| SLVT share | at most 35% | partition 0.3%, top 0.9%, overall 0.4% | `make slvt_share`, route-part-10 and route-top-28 | met |
| Partition utilization | 46% placed | 45.90% placed | `make utilization`, route-part-10 | met |
| Channels between partitions | at most 12 um | 10.80 um | `make utilization`, route-top-28 | met |
| Outline | rectangle about 3:1 | 152.928 x 507.060 um, 77,543.7 um2, 3.32:1 | top floorplan, ffe04c6 | met |
| Size | about 112,000 cells, 25,000 a partition | 21,751 synthesized and 21,776 placed a partition, 8,638 synthesized at the top; routed, with tree, scan and repair cells, 25,026 a partition and 119,975 in the block | sign-off figures and `make slvt_share`, route-part-10 and route-top-28 | short as placed (listed in `signoff/pending`), no logic added |
| Static IR at 1.25 x peak | at most 3% per rail | at the requirements' macro power: partition 0.457% VDD, 0.500% VSS (its 0.6% share met), top 1.73% VDD and 1.59% VSS (its 1.8% share met), summed at 1.25 x peak 2.74% and 2.61%; the command's ir, at 456.0 mW with each macro counted twice: top 4.26% and 3.66%, summed with the partition's 5.90% and 5.21% | `make ir_spec`, sign-off ir and `make ir_margin`, route-part-10 and route-top-28 | met by the stand-in check; the command's item open (`tool:` row) |
| Idle standard-cell power | at most 15% of full load | 5.07% (5.56 mW idle, 109.8 mW peak, standard cells) | `make idle_power` on the final netlists of route-part-10 and route-top-28 | met |
| Scan | full scan, chains per domain | partition 8 chains of 4,420 flops; block 37 chains of 21,328 flops, all shift on the final netlists | `make scanshift`, route-part-10 and route-top-28 | met |
| Bumps | map of 30 bumps fed by the grid | 30 bumps, 0 unfed, each pad fed along its length | `make bumps`, route-top-28 | met |
| Pins | sides and row order as planned | 0 misplaced at both levels | `make pins_order`, route-part-10 and route-top-28 | met |
| Sign-off on the sources | lock, design, bench, coverage, mutants | pass at both levels | `signoff run --only` in `.ci/run`; whole runs of route-part-10 and route-top-28 | met |

Timing, power and IR figures rest on typical-only views of the SRAM macros,
and the top's on the partition's timing views, so they are estimates.
Flat timing (`make flat_timing`, route-top-28 with route-part-10,
parasitics stitched at the partition pins) reads -13.9 ps of setup at SS
on 16 input paths (such as `scan_in[1]` to a register of `u_part_0`),
whose port budgets there follow a mean clock arrival that takes in the
partitions' registers, later than the top's own, and hold of +13.5 ps at
SS and +2.3 ps at FF, as the top's own run; against sign-off's own
reference pins the same flat session reads +0.03 ps of setup at SS
(`runs/top_backend.rst`, section 24.6). It stays open in
`signoff/pending`.

## RTL freeze

The RTL is frozen from commit 009af6d, the last RTL change before freeze (the
fill data and command registers load in every cycle, for the top's fill
path after its clock tree). The die outline that the partitions' 46% placed
utilization (45.86%, partitions of 112.32 x 108.00 um) and the 10.8 um
channels give is 152.928 x 507.060 um, 77,543.7 um2. Later RTL changes need a
reason from a report, a review or a failing test.

One change has been made since, in commit 41b01b8: the descriptor store's
address mux is selected by the registered `cmd_ready` rather than by the
accept, so that `cmd_valid` reaches no store pin (DR-18 in
`doc/design_review.rst`). Its reason is the hold report of route-top-10,
in which that path needed at least 130 ps at FF and at most about 310 ps at
SS, and no delay met both (`runs/top_backend.rst`, sections 12 and 13).
Latency, throughput and the benches are unchanged, and an APB store access
to an idle command port now waits 8 `clk` cycles.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural models of the kit's SRAM macros |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench; `tb/unit/` unit benches; `tb/scan/`, `tb/fourstate/` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage (`flow/common/`), level hooks, constraints by mode (`flow/sdc/`) |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the open items (`signoff/pending`) |
| `scripts/` | layout picture, floorplan check and the project's own sign-off checks |
| `doc/` | specification, interface and register reference, design review, integration notes, clock trees |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the tools of the chip machine image: Yosys 0.69 with
`read_slang`, OpenROAD 26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout 0.30, Python 3.11, and the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Sign-off is the machine's `signoff` command (1.6d); only
its SIGNOFF PASS counts as signed off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the landing checks (the project's test command) |
| `make place` | synthesis to placement of both levels, partition first |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make clockslew` | clock-path slew at every clock pin of each final layout |
| `make signoff` | every level to GDS, the sign-off command and the project's own checks |
| `make scanshift`, `make fourstate` | scan shift and four-state reset simulations |
| `make ir_spec` | static IR drop of both levels with each SRAM macro at the requirements' power |
| `make rejects` | every own sign-off check on its bad input from `tests/cases/signoff/`, each of which must fail |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
