==================================================
Rebuild from a fresh clone with ``make signoff``
==================================================

1 Run clean-1
=============

``make signoff THREADS=8`` ran in a fresh clone of commit 7d7ac72 with an
empty ``build/`` folder: every stage of both levels from synthesis, then
``signoff run`` of the partition and of the top, then the project's own
checks (``scripts/signoff/signoff.sh``). The flow ran at its pinned thread
counts (7 for the partition, 8 for the top). It took 3 hours 13 minutes.
Its summary:

.. code-block:: text

   build                PASS   make final
   signoff swz_part     PASS   SIGNOFF PASS
   signoff lomond_swz   FAIL   SIGNOFF FAIL, see build/checks/logs/signoff_lomond_swz.log
   flat_timing          FAIL   flat_hold_slack_ns -0.0229
   slvt_share           PASS   slvt_overall_pct 0.35
   utilization          PASS   channel_um 10.80
   pins_order           PASS   pins_misplaced 0
   idle_power           PASS   idle_pct 5.17
   ir_margin            FAIL   ir_drop_125_pct 7.666
   bumps                PASS   bumps_unfed 0
   fourstate            PASS   unknown_after_reset 0 control outputs
   scanshift            PASS   scan_chains swz_part 8 chains of 552 to 553 flops, 4420 flops, lomond_swz 37 chains of 86 to 891 flops, 21328 flops
   clockslew            PASS   clock_slew_ps 51.0

The partition's stages up to placement gave the same databases as
route-part-10, byte for byte. Its clock tree stage did not: detailed
placement's mirroring after the tree mirrored 4,452 cells against 4,451
in route-part-10, on the same inputs at the same thread count, and every
later database differed. The rebuilt partition still gave SIGNOFF PASS
with 27 checks: setup +68.8 ps and hold +9.3 ps, port skew 19.9 ps,
90.0 mW, 25,015 cells (route-part-10: +67.3 ps, +9.6 ps, 25,026 cells).

The top, placed on the rebuilt partition's views, came out with 20,157
cells (route-top-17: 19,334) and SIGNOFF FAIL:

.. code-block:: text

   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.072146 ns (at least 0), u_part_3/busy to u_dispatch_3.gate_enable$_SDFF_PN1_/D; 4 of 10381 endpoints miss, by 0.1271 ns in all
         fail hold/func/FF: -0.027337 ns (at least 0), cmd_data[0] to u_store.u_ram_1.u_macro/addr_in[0]; 15 of 10333 endpoints miss, by 0.1994 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.2027 % (at most 1.8)
         fail drop/VSS: 5.6354 % (at most 1.8)
   FAIL  record       20 of 23 items passed
         fail hold_slack_ns: -0.027337, recorded as 0.000836 (within 0.02)
         fail setup_slack_ns: -0.072146, recorded as -0.033955 (within 0.02)

The record check compares with ``runs/signoff.csv`` as committed at
7d7ac72 (route-top-15's figures), and the slack misses stood against the
pending row of that commit. The two misses are those that the top's runs
have met only narrowly: partition 3's gate enable, whose ``busy`` crosses
from the partition to gate logic that the placer puts away from the
enable register (route-top-14, section 14 of ``top_backend.rst``), and the
store's address and enable pins from the command port, whose window
route-top-17 met by +0.1 and +1.2 ps. Flat timing read -75.8 ps of setup
and -22.9 ps of hold.

So the committed flow rebuilds both levels and runs every check from a
clean checkout, and the partition closes again, but the top's closure of
route-top-17 rests on its own placement: a rebuild that places it afresh
is not signed off. Holding partition 3's gate logic beside its enable
register and widening the store paths' window are the changes that would
make the top's closure repeat.

2 Run clean-2 (stopped)
=======================

``make signoff THREADS=8`` was started in a fresh clone of commit 65a25ff
and stopped 34 minutes in, during the partition's detailed routing, to
free its cores for the top rebuilds of ``top_backend.rst``, section 21,
whose changes would have replaced the flow it tested. Those changes were
not kept, so the flow of 65a25ff has still been rebuilt from a clean
checkout only as far as clean-1 shows. It gave no figure.

3 Run clean-3 (stopped)
=======================

``make signoff THREADS=8`` was started in a fresh clone of commit 545128c
(with the window stage's selection margin of ``top_backend.rst``, section
23) and stopped about 50 minutes in, during the partition's detailed
routing: with two window stages of the top routing at the same time, the
machine's 47 GB did not hold three detailed routes, and the kernel ended
one of the window runs (``top_backend.rst``, section 23.7). It gave no
figure.

4 Run clean-4 (top stopped)
===========================

``make signoff THREADS=8`` was started at 10:53 in a fresh clone of commit
df9c77c with an empty ``build/`` folder. The partition went from synthesis
to its views in 78 minutes (detailed routing 45 minutes, ECO 21 minutes),
with the top's trial route-top-29 running beside it. Its stages up to
placement gave route-part-10's placement byte for byte, and its tree
stage did not (the mirroring of section 1). The top was stopped at 12:37
in its detailed routing, 105 minutes in, to give route-top-29 the cores
(``top_backend.rst``, section 24); its tree stage had read -4.0 ps of
setup and -55.0 ps of hold after repair on placement estimates.

``signoff run signoff/swz_part.toml`` on the rebuilt partition, in the
clone, gave SIGNOFF PASS with 28 checks: setup +68.8 ps and hold +9.3 ps,
port skew 19.9 ps, clock slew 28.0 ps at TT, static IR 0.497%, 90.0 mW,
25,015 cells, 0 router markers, the same figures as clean-1's partition. So the
partition's flow of df9c77c repeats from a clean checkout; the top's, with
the window stage's two passes, has not yet been rebuilt so.
