# lomond-swz

Lomond-swz is the operand swizzle network on the west edge of one 128x128 BF16
systolic array. It takes 64-bit commands and 512-bit fill lines from the
matrix core's DMA, keeps operand lines in four copies of one hardened
partition (`swz_part`, 32 rows each), and delivers one permuted 32-lane slice
per partition per cycle (ROTATE, SHIFT or STRIDE through a pipelined 32-port
Benes network), 256 GB/s at 1.0 GHz. The top (`lomond_swz`) holds the fill
port and 64-line fill buffer, the 512-entry descriptor store, the sequencer
and an APB3 port. The implementation is ASAP7, with 42 SRAM macros.

![lomond_swz routed](doc/images/lomond_swz_routed.png)

The routed top of run `route-top-33`: four copies of `swz_part` on the
east, the top's logic and SRAM macros on the west and north. The picture of
the routed partition (run `route-part-11`) is
`doc/images/swz_part_routed.png`. Both are generated files,
drawn by `scripts/layout_png.py` from the final DEF in the final stage
(`make final`).

## Status

The figures below come from the sources of commit f030d05; the commits
after it change only records and documents.

The partition `swz_part` is **signed off**: run `route-part-11` gives
SIGNOFF PASS with 27 checks (setup +67.2 ps, hold +9.0 ps, port skew
19.7 ps, IR 0.457% and 0.500%; `runs/partition_backend.rst`, section 12).
Its patch stage, rerun on the patch script of f030d05, wrote its database
byte for byte as before, so the final database, views and GDS are the
ones signed off.

The top `lomond_swz` (run `route-top-33`, on route-part-11's views)
passes every sign-off check but one: SIGNOFF OPEN with 27 checks passed
and static IR open on a `tool:` row (below), recorded with `--record` in
`runs/signoff.csv`. Setup +13.1 ps at SS, hold +4.0 ps at FF and +10.3
ps at SS, in both modes. Flat timing across the hierarchy passes (setup
+5.7 ps, hold +4.0 ps), and so does every own check but `ir_margin`,
which sums the command's IR figures. Records: `runs/top_backend.rst`,
section 28. The block as a whole is therefore **not signed off**: only the
IR item, which the command cannot judge at the requirements' macro power,
stands between it and SIGNOFF PASS.

A fresh clone at commit e815ae9 (these sources with this status's records)
passed the 14 steps of `.ci/run` in 12 minutes.

Open items, each in `signoff/pending` with its figure:

- Static IR (`tool:` row): the command reads 4.30% and 3.68% against 1.8%
  at 456.2 mW on route-top-33, but it counts each SRAM macro at its kit
  model's power plus the requirements' figure (8.6 mW a bank against
  3 mW), which the configuration cannot undo. The own check `make
  ir_spec`, with each macro at the requirements' figure, stands in and
  passes on route-top-33: 1.73% (VDD) and 1.59% (VSS) at the top against
  its 1.8% share, and 2.74% and 2.61% over both levels at 1.25 times peak
  against 3%. `make ir_margin`, which sums the command's own figures,
  misses (5.95% and 5.22%).
- Size: 21,776 placed cells a partition against the planned 25,000; no
  allowed value of `BENES_RANKS` reaches it without added logic.
- Four of the 50 mutants that sign-off draws survive, within its bars:
  three leave a partition's root clock gate open (`u_dispatch_3`'s reset
  term stuck in its gate enable, `u_dispatch_2`'s gate enable stuck at 1,
  and `gate_off` inverted in the wake term), which changes no port while
  the bench may not look inside the design, and one loads the APB holding
  register in every cycle but the first of an access, which the APB rule
  that `apb_pwdata` holds still through the access makes invisible. They
  are weaknesses of the bench, not yet answered by a better test.

Margins that are thin but met on route-top-33: the top's clock-path slew
reaches 79.5 ps at SS on one wire repeater against the SDC's 80 ps, port
skew is 46.0 ps against 50 ps, and hold at FF is +4.0 ps (flat timing
reads the same).

Scripts in the tree that the current layouts do not run:
`flow/common/eco_none.tcl`, which takes a routed database on unrepaired,
was the top's ECO stage up to commit 70c1683 (route-top-1 and
route-top-2), and `make final ECO_lomond_swz=eco_none` still selects it.
No other ECO script or metal patch of an earlier layout is kept.

Each level's flow runs at a pinned thread count (7 for the partition, 8
for the top; `Makefile`), since the placer's result depends on it. At
that count the stages up to placement repeat byte for byte from a fresh
clone, but detailed placement's mirroring after the clock tree does not,
so a rebuild gives a database of its own (route-part-11 mirrored 4,452
cells against route-part-10's 4,451, as run clean-1 did).

The targets of the requirements are compared with the measured results in the
following table.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 256 GB/s | 256.0 GB/s | bench `test=peak`, sign-off bench check of route-top-33, f030d05 | met |
| Rate with three FILLs waiting, and lengths 2, 2, 2, 10 | 256 GB/s, one command a cycle | 400 PERMUTEs in 400 cycles, 256.0 GB/s; 256.0 GB/s | bench `test=one_slice`, phases 3 and 4, same | met |
| Latency, read issue to row output | at most 10 cycles | 10 cycles for every op | bench `test=latency`, same | met |
| One-slice descriptors | rate stated by the specification | 64.0 GB/s, as stated | bench `test=one_slice`, same | met |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | partition +67.2 ps; top +13.1 ps (func), +641.8 ps (shift) | sign-off slack, route-part-11 and route-top-33 | met |
| Hold at FF and SS, 8 ps | WNS >= 0 | partition +9.0 ps; top +4.0 ps at FF, +10.3 ps at SS, +9.3 ps at TT, both modes | same | met |
| Clock-path slew | at most 80 ps (SDC); sign-off 60 ps at TT | partition 52.4 ps at SS; top 79.5 ps at SS, 57.5 ps at TT, 47.8 ps at FF on every tree pin (sign-off at the registers' clock pins: partition 29.6 ps, top 35.4 ps at TT) | `make clockslew` and sign-off clocks, route-part-11 and route-top-33 | met |
| Clock port skew | 50 ps | partition 19.7 ps; top 46.0 ps | sign-off clocks, route-part-11 and route-top-33 | met |
| SLVT share | at most 35% | partition 0.27%, top 0.61%, overall 0.33% | `make slvt_share`, route-part-11 and route-top-33 | met |
| Partition utilization | 46% placed | 45.90% placed | `make utilization`, route-part-11 | met |
| Channels between partitions | at most 12 um | 10.80 um | `make utilization`, route-top-33 | met |
| Outline | rectangle about 3:1 | 152.928 x 507.060 um, 77,543.7 um2, 3.32:1 | sign-off die figures, route-top-33 | met |
| Size | about 112,000 cells, 25,000 a partition | 21,751 synthesized and 21,776 placed a partition, 8,674 synthesized at the top; routed, with tree, scan and repair cells, 25,030 a partition and 120,363 in the block | sign-off figures and `make slvt_share`, route-part-11 and route-top-33 | short as placed (listed in `signoff/pending`), no logic added |
| Static IR at 1.25 x peak | at most 3% per rail | at the requirements' macro power: partition 0.457% VDD, 0.500% VSS (its 0.6% share met), top 1.73% VDD and 1.59% VSS (its 1.8% share met), summed at 1.25 x peak 2.74% and 2.61%; the command's ir, at 456.2 mW with each macro counted twice: top 4.30% and 3.68%, summed with the partition's 5.95% and 5.22% | `make ir_spec`, sign-off ir and `make ir_margin`, route-part-11 and route-top-33 | met by the stand-in check; the command's item open (`tool:` row) |
| Idle standard-cell power | at most 15% of full load | 5.03% (5.53 mW idle, 110.0 mW peak, standard cells) | `make idle_power` on the final netlists of route-part-11 and route-top-33 | met |
| Scan | full scan, chains per domain | partition 8 chains of 4,420 flops; block 37 chains of 21,330 flops, all shift on the final netlists | `make scanshift`, route-part-11 and route-top-33 | met |
| Bumps | map of 30 bumps fed by the grid | 30 bumps, 0 unfed, each pad fed along its length | `make bumps`, route-top-33 | met |
| Pins | sides and row order as planned | 0 misplaced at both levels | `make pins_order`, route-part-11 and route-top-33 | met |
| Flat timing | setup and hold met across the hierarchy | setup +5.7 ps at SS (func), +641.8 ps (shift); hold +10.3 ps at SS, +4.0 ps at FF | `make flat_timing`, route-part-11 and route-top-33 | met |
| Sign-off | SIGNOFF PASS at every level | partition PASS (27 checks); top OPEN, 27 passed, ir open (`tool:` row) | whole runs of route-part-11 and route-top-33 | partition met; top open on IR only |

Timing, power and IR figures rest on typical-only views of the SRAM macros,
and the top's on the partition's timing views, so they are estimates.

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

A second change, in commit 86fba5c, reads the store one cycle later, at
the index held in the sequencer's command register, and registers the
dispatch of a PERMUTE to match. Its reason is the sign-off report of
route-top-31, in which the store's address and chip enable pins, fed from
the command port, missed setup by 15.3 ps and hold by 10.7 ps at FF with
no clock arrival that met both (`runs/top_backend.rst`, sections 26 and
27.2). Latency goes from 9 to 10 cycles, within the limit of 10, and
throughput is unchanged. One-slice PERMUTEs that name all four partitions
are taken at five in every six cycles, a pattern that the specification
does not promise at full rate, and the unit bench checks that figure.

A third change, in commit 9a7f939, counts each accepted command by its
own type and mask in `cmd_ready`, and takes the fill buffer's level from
its pointers (reason: `runs/top_backend.rst`, section 28.1). Latency
stays at 10 cycles.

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
| `make views` | hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, and one resolved SDC per mode, `LEVEL_func.sdc` and `LEVEL_shift.sdc`) |
| `make clockslew` | clock-path slew at every clock pin of each final layout |
| `make signoff` | every level to GDS, the sign-off command and the project's own checks |
| `make scanshift`, `make fourstate` | scan shift and four-state reset simulations |
| `make ir_spec` | static IR drop of both levels with each SRAM macro at the requirements' power |
| `make rejects` | every own sign-off check on its bad input from `tests/cases/signoff/`, each of which must fail |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
