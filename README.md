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

The routed partition of run `route-part-3` (M5 and M6 over the eight banks),
drawn by `scripts/layout_png.py` from its final DEF; the routed top of run
`route-top-2` is `doc/images/lomond_swz_routed.png`. Both pictures are
generated files, made by the final stage (`make final`).

## Status

Lomond-swz is **not signed off**. Both levels have been taken to GDS and
through whole runs of the sign-off command in one build; neither run is a
SIGNOFF PASS. The partition (run `route-part-3`, flow of commit 0a60ca8)
passes 22 of the command's checks and misses setup by 1.5 ps on one scan
input path, slew on 29 scan-chain pins and static IR drop (1.26% against
0.6%). The top (run `route-top-2`, flow of commit f34c98b, on that
partition's views) passes 22 checks, drc and lvs among them, and misses
timing (setup -267 ps on the fill bus, hold -126 ps), clock port skew, slew
at the clock gates' test enables, IR drop, two routing markers and the
unread-input list; its ECO stage takes the routed database on unrepaired,
because the repair stopped in the global router. Every open item stands in
`signoff/pending` with its figure. Commit 479660f then moved the
partition's bank columns 0.864 um west, back inside the west half that the
floorplan check holds them to; no routed run has been made with it yet. The
runs are recorded in `runs/` (`partition_backend.rst`, `top_backend.rst`,
and the command's own record, `runs/signoff.csv`). RTL freeze is declared
below.

The targets of the requirements are compared with the measured results in the
following table.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 256 GB/s | 256.0 GB/s | bench `test=peak`, sign-off bench check, 009af6d | met on RTL |
| Latency, read issue to row output | at most 10 cycles | 9 cycles for every op | bench `test=latency`, 009af6d | met on RTL |
| One-slice descriptors | rate stated by the specification | 64.0 GB/s, as stated | bench `test=one_slice`, 009af6d | met on RTL |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | partition -1.5 ps (one scan input path); top -267.4 ps (fill bus) | sign-off slack, route-part-3 (0a60ca8), route-top-2 (f34c98b) | open |
| Hold at FF and SS, 8 ps | WNS >= 0 | partition +9.9 ps; top -126.2 ps (SS), -74.7 ps (FF) | same | open at the top |
| Clock-path slew | at most 80 ps | partition 58.8 ps (SS); top 284.2 ps at wire buffers | `make clockslew`, route-part-3 and route-top-2 | open at the top |
| SLVT share | at most 35% | partition 0.40%, top 1.19%, overall 0.52% | `make slvt_share`, route-part-3 and route-top-2 | met |
| Partition utilization | 46% placed | 45.86% placed, 49.3% after tree and repairs | `make utilization`, route-part-3 | met |
| Channels between partitions | at most 12 um | 10.80 um | `make utilization`, route-top-2 | met |
| Outline | rectangle about 3:1 | 152.928 x 507.060 um, 77,543.7 um2, 3.32:1 | top floorplan, ffe04c6 | met |
| Size | about 112,000 cells, 25,000 a partition | 21,751 synthesized a partition, 8,651 top; 25,084 routed a partition | sign-off figures | short, no logic added |
| Static IR at 1.25 x peak | at most 3% per rail | 9.43% VDD, 10.55% VSS | `make ir_margin` on the sign-off drops of route-part-3 and route-top-2 | open |
| Idle standard-cell power | at most 15% of full load | 4.85% (5.20 mW idle, 107.1 mW peak, standard cells) | `make idle_power` on route-part-3 and route-top-2 | met |
| Scan | full scan, chains per domain | partition 8 chains of 4,420 flops; block 37 chains of 21,328 flops, all shift on the final netlists | `make scanshift`, route-part-2 and route-top-2 | met |
| Bumps | map of 30 bumps fed by the grid | 30 bumps, 0 unfed | `make bumps`, route-top-2 | met |
| Pins | sides and row order as planned | 0 misplaced at both levels | `make pins_order` | met |
| Sign-off on the sources | lock, design, bench, coverage, mutants | pass at both levels | `signoff run --only` in `.ci/run` | met |

Timing, power and IR figures rest on typical-only views of the SRAM macros,
and the top's on the partition's timing views, so they are estimates. The
partition's scan shift figure is from `route-part-2`; the other partition
figures are from `route-part-3`, under the top of `route-top-2`.

## RTL freeze

The RTL is frozen from commit 009af6d, the last RTL change (the fill data
and command registers load in every cycle, for the top's fill path after
its clock tree). The die outline that the partitions' 46% placed
utilization (45.86%, partitions of 112.32 x 108.00 um) and the 10.8 um
channels give is 152.928 x 507.060 um, 77,543.7 um2. Later RTL changes need a
reason from a report, a review or a failing test; the top's timing misses
(`runs/top_backend.rst`, section 1.3) are expected to give such reasons.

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
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
