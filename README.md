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

The routed partition of run `route-part-5` (M5 straps every 5.4 um and M6
over the eight banks), drawn by `scripts/layout_png.py` from its final DEF;
the routed top of run `route-top-3` is `doc/images/lomond_swz_routed.png`.
Both pictures are generated files, made by the final stage (`make final`).

## Status

Lomond-swz is **not signed off**. Both levels have been taken to GDS and
through whole runs of the sign-off command; neither run is a SIGNOFF PASS.

The partition (run `route-part-5`, flow of commit 4e98848) now meets setup
(+21.2 ps), hold (+6.9 ps) and static IR drop (0.567% VDD, 0.578% VSS
against 0.6%) at sign-off. Its misses are one cluster of 35 router markers
at bank 4's north-west corner, where a strap pair stands 1.3 um from the
bank's pin edge (with the routing, LVS and DRC checks that read the same
shapes), and one hold buffer's output 4.4 ps over the slew limit. A repair of
that corner on the routed database did not converge and was not kept.

The top (run `route-top-3`, flow of commit 4e98848) was built on the views
of the earlier partition run `route-part-3`, since `route-part-5` was not
ready in time. It passes 23 checks, structure, routing, drc and lvs among
them. Its new ECO stage took setup from -345.8 to -171.5 ps; the top still
misses setup on the fill bus, hold on the command-to-store interface path,
slew on the fill bus, clock port skew, static IR drop (5.23% and 5.63%
against 1.8%, runs/top_backend.rst section 3.2 reads the cause) and the
levels check. Every open item stands in `signoff/pending` with its figure.
The runs are recorded in `runs/` (`partition_backend.rst`, `top_backend.rst`,
and the command's own record, `runs/signoff.csv`). RTL freeze is declared
below.

The targets of the requirements are compared with the measured results in the
following table.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 256 GB/s | 256.0 GB/s | bench `test=peak`, sign-off bench check, 009af6d | met on RTL |
| Latency, read issue to row output | at most 10 cycles | 9 cycles for every op | bench `test=latency`, 009af6d | met on RTL |
| One-slice descriptors | rate stated by the specification | 64.0 GB/s, as stated | bench `test=one_slice`, 009af6d | met on RTL |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS >= 0 | partition +21.2 ps; top -171.5 ps (fill bus) | sign-off slack, route-part-5 and route-top-3 (4e98848) | met in the partition, open at the top |
| Hold at FF and SS, 8 ps | WNS >= 0 | partition +6.9 ps; top -61.2 ps (SS), -67.7 ps (FF), command to store address | same | open at the top |
| Clock-path slew | at most 80 ps | partition 75.7 ps (SS); top 352.4 ps at a wire buffer | `make clockslew`, route-part-5 and route-top-3 | open at the top |
| SLVT share | at most 35% | partition 0.40% (route-part-3; 85 of 25,170 cells, 0.34%, in route-part-5's final database), top 1.43%, overall 0.56% | `make slvt_share` on route-part-3 and route-top-3 | met |
| Partition utilization | 46% placed | 45.85% placed | `make utilization`, route-part-5 | met |
| Channels between partitions | at most 12 um | 10.80 um | `make utilization`, route-top-2 | met |
| Outline | rectangle about 3:1 | 152.928 x 507.060 um, 77,543.7 um2, 3.32:1 | top floorplan, ffe04c6 | met |
| Size | about 112,000 cells, 25,000 a partition | 21,751 synthesized a partition, 8,651 top; 25,084 routed a partition | sign-off figures | short, no logic added |
| Static IR at 1.25 x peak | at most 3% per rail | partition 0.57% VDD, 0.58% VSS at peak (its 0.6% share met); 8.11% and 8.62% summed with route-part-3 | sign-off ir of route-part-5, `make ir_margin` on route-part-3 and route-top-3 | open at the top |
| Idle standard-cell power | at most 15% of full load | 4.84% (5.19 mW idle, 107.3 mW peak, standard cells) | `make idle_power` on the final netlists of route-part-5 and route-top-3 | met |
| Scan | full scan, chains per domain | partition 8 chains of 4,420 flops; block 37 chains of 21,328 flops, all shift on the final netlists | `make scanshift`, route-part-5 and route-top-3 | met |
| Bumps | map of 30 bumps fed by the grid | 30 bumps, 0 unfed, each pad fed along its length | `make bumps`, route-top-3 | met |
| Pins | sides and row order as planned | 0 misplaced at both levels | `make pins_order` | met |
| Sign-off on the sources | lock, design, bench, coverage, mutants | pass at both levels | `signoff run --only` in `.ci/run` | met |

Timing, power and IR figures rest on typical-only views of the SRAM macros,
and the top's on the partition's timing views, so they are estimates. The idle
power and scan shift runs read the final netlists of `route-part-5` and
`route-top-3`, whose top was placed around `route-part-3`'s views. Flat timing (`make flat_timing`, route-top-3 with
route-part-3, parasitics stitched at the partition pins) finds the top's own
worst paths, -171.5 ps setup and -67.2 ps hold.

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
