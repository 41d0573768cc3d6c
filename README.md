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

The routed partition of run `route-part-7`, drawn by `scripts/layout_png.py`
from its final DEF; the routed top of run `route-top-7` is
`doc/images/lomond_swz_routed.png`. Both pictures are generated files, made
by the final stage (`make final`).

## Status

Lomond-swz is **not signed off**. Both levels have been taken to GDS and
through whole runs of the sign-off command (`signoff run --record`); neither
run is a SIGNOFF PASS. The figures below come from commit cab4727 (flow)
and the runs `route-part-7` and `route-top-7` (`runs/`). The fresh-clone
run of `.ci/run` at commit cf6366f passed its 14 steps in 8 minutes.

The partition (run `route-part-7`, SIGNOFF OPEN, 26 checks passed) passes
every check but one: timing at every corner and mode (setup +21.8 ps at SS,
hold +8.9 ps at FF), static IR drop (0.587% VDD, 0.543% VSS against 0.6%),
clocks, electrical, DRC and LVS. Its miss is 4 routing markers at bank 4's
north-west corner, where the wires of the west channel turn into the band
between the bank rows. The grid pair, the corner placement blockages, a
patch stage, routing keep-outs at the corner and a wider patch
(`runs/partition_backend.rst`, sections 7 to 9) did not clear them; the
next step is room at that corner in the floorplan.

The top (run `route-top-7`, on route-part-7's views, SIGNOFF OPEN, 26
checks passed) passes clocks, electrical, routing, DRC, LVS, the SDC and
the macro views check. Its clock tree now holds the port registers within
46.3 ps of the mean arrival at SS (152.6 ps in route-top-5). It misses
setup on its input ports (-26.2 ps at SS, `fill_valid` to the fill
buffer's level and `fill_data` to its input registers), hold on `cmd_data`
to the store and the command register (-20.0 ps at FF), static IR drop
(5.22% and 5.64% against 1.8%, `runs/top_backend.rst` section 3.2 reads
the cause) and the levels check.
Every open item stands in `signoff/pending` with its figure. The runs are
recorded in `runs/` (`partition_backend.rst`, `top_backend.rst`, and the
command's own record, `runs/signoff.csv`). RTL freeze is declared below.

The targets of the requirements are compared with the measured results in the
following table.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 256 GB/s | 256.0 GB/s | bench `test=peak`, sign-off bench check, 009af6d | met on RTL |
| Latency, read issue to row output | at most 10 cycles | 9 cycles for every op | bench `test=latency`, 009af6d | met on RTL |
| One-slice descriptors | rate stated by the specification | 64.0 GB/s, as stated | bench `test=one_slice`, 009af6d | met on RTL |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | partition +21.8 ps; top -26.2 ps (input ports) | sign-off slack, route-part-7 (fa7e524) and route-top-7 (cab4727) | met in the partition, open at the top |
| Hold at FF and SS, 8 ps | WNS >= 0 | partition +8.9 ps (FF); top -20.0 ps (FF), command to store address | same | met in the partition, open at the top |
| Clock-path slew | at most 80 ps (SDC); sign-off 60 ps at TT | partition 59.1 ps at SS, top 64.9 ps at SS (sign-off at TT: 48.6 and 38.6 ps) | `make clockslew` and sign-off clocks, route-part-7 and route-top-7 | met |
| Clock port skew | 50 ps | partition 27.2 ps; top 46.3 ps at SS | sign-off clocks, route-part-7 and route-top-7 | met |
| SLVT share | at most 35% | partition 0.3%, top 1.1%, overall 0.5% | `make slvt_share`, route-part-7 and route-top-7 | met |
| Partition utilization | 46% placed | 45.86% placed | `make utilization`, route-part-7 | met |
| Channels between partitions | at most 12 um | 10.80 um | `make utilization`, route-top-7 | met |
| Outline | rectangle about 3:1 | 152.928 x 507.060 um, 77,543.7 um2, 3.32:1 | top floorplan, ffe04c6 | met |
| Size | about 112,000 cells, 25,000 a partition | 21,751 synthesized a partition, 8,651 top; 25,038 routed a partition | sign-off figures | short, no logic added |
| Static IR at 1.25 x peak | at most 3% per rail | partition 0.587% VDD, 0.543% VSS at peak (its 0.6% share met); top 5.22% VDD and 5.64% VSS at peak against its 1.8% share; summed at 1.25 x peak 7.26% and 7.73% | sign-off ir of route-part-7 and route-top-7, `make ir_margin` | open at the top |
| Idle standard-cell power | at most 15% of full load | 4.80% (5.28 mW idle, 109.9 mW peak, standard cells) | `make idle_power` on the final netlists of route-part-7 and route-top-7 | met |
| Scan | full scan, chains per domain | partition 8 chains of 4,420 flops; block 37 chains of 21,328 flops, all shift on the final netlists | `make scanshift`, route-part-7 and route-top-7 | met |
| Bumps | map of 30 bumps fed by the grid | 30 bumps, 0 unfed, each pad fed along its length | `make bumps`, route-top-7 | met |
| Pins | sides and row order as planned | 0 misplaced at both levels | `make pins_order`, route-part-7 and route-top-7 | met |
| Sign-off on the sources | lock, design, bench, coverage, mutants | pass at both levels | `signoff run --only` in `.ci/run`; whole runs of route-part-7 and route-top-7 | met |

Timing, power and IR figures rest on typical-only views of the SRAM macros,
and the top's on the partition's timing views, so they are estimates.
Flat timing (`make flat_timing`, route-top-7 with route-part-7,
parasitics stitched at the partition pins) reads -27.9 ps setup at SS
(158 endpoints against the top's own 129; its worst paths are the top's
input ports, 1.7 ps worse than in the top's run, and the rest of the
failing endpoints were not read) and -21.7 ps hold at FF.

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
