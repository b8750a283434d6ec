Release builds
==============

A release build is ``make signoff`` from a clean clone of a commit with an
empty ``build/`` folder, pinned to eight threads on CPUs 0 to 7
(``FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``).
It runs every stage, the ECO, the whole sign-off run and the own checks.
The clone has no lock folder beside it, so sign-off's lock check reads
N/A there, and ``signoff run --only lock`` in the working checkout stands in.

rel1: the SDC after the scan swap
---------------------------------

Commit fe24e8a stopped after 3 minutes, in the macro placement step:

::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 2433 STA-0562

The crossing exceptions had just been narrowed to the crossing's own
registers. The scan swap at the floorplan rebuilds those registers under
their own names, the exceptions read before the swap lost their register
lists, and ``write_sdc`` then wrote ``-from`` with nothing after it. The
flow now keeps the clock-pair bounds and sign-off alone reads the register
lists (record Clock-domain crossing constraints).

rel2: the fitted layer RC
-------------------------

Commit cb3a633 ran every stage in 114 minutes (synthesis 2.9, floorplan
1.5, placement 11.1, clock tree 8.4, global route 26.1, detailed route 59.0,
finishing 5.4). Global route ended without overflow, and its repairs
inserted exactly the buffers of the trial exp2 on the same flow, where global
route read setup +13.8 ps and hold +3.4 ps. The detailed
route ended at 0 violations after eight iterations (36,972, 7,577, 6,598,
302, 46, 12, 8, 8, 0).

The ECO stage's extraction of the finished design (sign-off's parasitics
check) then showed a setup miss that no estimate had shown. We read its SS
SPEF in a session set up as sign-off's timing check:

::

    worst slack max -62.0
    tns max -1589.0
    u_key_array.gen_way[2].u_sram.u_macro/wd_in[202] (fakeram7_64x256) 1422.12 1484.17  -62.04 (VIOLATED)

The failing paths start at ``u_pipeline.p2_op[47]`` and fan out through a
buffer tree of five levels (fanouts 42, 40, 34, 37 and 79) to the write data
of all four key ways. On the global-route database the fitted RC read that
endpoint at +25.1 ps, and the platform's values at -16.7 ps (worst -54.4 ps,
TNS -582.1 ps). The fit matches each layer's total R and C (record Wire
parasitics of the estimates against sign-off's extraction), but the delay of
a large net depends on the resistance between its driver and its far pins,
which the global route's trees put low. The platform's values carry about
20% more capacitance on nets of 32 loads and more, which made up for that in run base
(setup +8.7 ps at sign-off). We stopped the run in its ECO stage and went
back to the platform's values (commit 4fa9596).

The same design was then judged by sign-off on the checks that the other
changes of this build aim at (run rel2-check, ``--only
slack,clocks,electrical``):

=================================  ======================  ======================
sign-off item                      full-base2 (base)       rel2-check (rel2)
=================================  ======================  ======================
setup, func, SS                    +8.7 ps                 -62.0 ps, 88 endpoints
setup, func, TT and FF             +180.3, +261.5 ps       +165.0, +234.0 ps
hold, func, SS, TT and FF          +15.5, +6.4, -3.9 ps    +11.1, +11.3, +2.1 ps
pins over the slew limit (SS)      48, worst 376 ps        0, worst 302 ps
scan inputs without a port buffer  1 (``scan_in[10]``)     0
clock-pin slew at TT               65.5 ps, 4 pins over    40.5 ps, 0 over
port-register skew, SS, clk_core   49.0 ps                 64.1 ps, 284 of 880
                                                           over 55.6 ps
port-register skew, TT and FF      35.6, 28.3 ps           48.9, 41.6 ps
=================================  ======================  ======================

So the changes aimed at hold, slew, scan inputs and clock-pin slew did what
they were meant to, with the hold of the SRAM inputs at FF going from -3.9 to
+2.1 ps (the worst hold is now on a pin-table flop, not an SRAM). The port
registers of ``clk_core`` moved late at SS, the worst ``u_lookup_in.out_used[1]``
at 453 ps against a mean of 389 ps. This was not traced. The tree edits
place port registers on leaves by their estimated arrival, and with the
fitted RC the clock wires were estimated at 26 ohm/um in place of M5's 19,
which is the likeliest cause. rel3 goes back to the M5 estimate that base
passed with (49.0 ps). The ``electrical`` check failed only because its
pending row now matched nothing, which is what the row's removal is for.

rel3: the platform's RC
-----------------------

Commit 4fa9596 ran every stage in 107 minutes (synthesis 2.9, floorplan 1.4,
placement 9.0, clock tree 5.0, global route 22.7, detailed route 60.2,
finishing 5.4). The tree edits moved 80 far sinks onto 41 leaf buffers. Global
route ended without overflow and read setup +15.0 ps and hold -1.4 ps (a
session on its database), and the detailed route ended at 0 violations after
eight iterations (37,806, 7,907, 6,920, 419, 31, 6, 4, 4, 0).

The routed database, before the ECO, was judged whole by sign-off from a
checkout of commit ef56065, whose flow files equal those of 4fa9596, with
only the ``placed_instances`` row pending (run rel3-full, 7 jobs on CPUs 8 to
14, 36 minutes). SIGNOFF FAIL, with 26 checks passing:

::

    FAIL  slack        36 of 39 items passed, 368 s
            fail setup/func/SS: -0.01015 ns (at least 0), u_pipeline.p3_op[71]$_SDFF_PN0_/QN to u_pipeline.wb_req_seq[45]$_DFF_P_/D; 2 of 30111 endpoints miss, by 0.01056 ns in all
            fail hold/func/FF: -0.001648 ns (at least 0), u_key_array.install_key_q[98]$_DFF_P_/QN to u_key_array.gen_way[1].u_sram.u_macro/wd_in[98]; 1 of 30070 endpoints miss, by 0.001648 ns in all
            fail hold/shift/FF: (the same endpoint)
    FAIL  record       17 of 18 items passed, 0 s
            fail exceptions: 24, recorded as 16 (within 0.02)

Everything else passes: electrical (0 pins over the slew limit, worst
276 ps at SS, every port buffered), clocks (clock-pin slew 36.5 ps at TT,
port-register skew 47.5 ps at SS), IR (VDD 2.62%, VSS 2.39%), drc, lvs,
routing, rtl, equiv, gatesim, bench, coverage, mutants and the goals with the
outline (38,071 um2). The record check fails because ``runs/signoff.csv``
holds full-base2's figures and the narrowed constraints now give 24
exceptions. The worst paths are in
``runs/excerpts/rel3-full_worst_paths.txt``.

The ``make signoff`` of rel3 went on into its ECO stage with the ECO script of
4fa9596. Its repair on sign-off's parasitics swapped two cells to a faster
threshold flavour for the setup misses and inserted three hold buffers, and
its route of the edits then stopped on pins without access points (DRT-1231)
in its first and second rounds. That run did not finish: it was ended with
every other run when the working session stopped, and its log ends on
DRT-1231 in the second round. Its run time in one piece was therefore not
measured.

The routed database of rel3 then served the threshold-flavour ECO (runs
eco-swap-rel3 and eco-swap-check, record Timing ECO on the routed database),
and a whole sign-off run of its result (eco-rel3-full, below).

eco-rel3-full: the swapped database of rel3, judged whole
---------------------------------------------------------

The database of eco-swap-rel3 was judged whole from a checkout of commit
90b7d9f (run eco-rel3-full, 7 jobs on CPUs 8 to 14, 31 minutes, beside the
release build rel4). SIGNOFF FAIL, with 28 checks passing, lock, antenna,
rebuilt, levels and faults N/A, and only record failing, for the stale
``runs/signoff.csv`` as in rel3-full:

::

    PASS  slack        39 of 39 items passed, 270 s
    PASS  frozen       20 of 20 items passed, 374 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  electrical   13 of 13 items passed, 258 s
    FAIL  record       17 of 18 items passed, 0 s
            fail exceptions: 24, recorded as 16 (within 0.02)

Setup +14.4 ps at SS, +174.7 at TT, +253.1 at FF; hold +13.6, +8.1 and +3.5 ps
(``scan_in[5]`` to ``u_tag_array.gen_row[80].leaving_q[3]/SI``); shift setup
+759.6, +871.6 and +934.2 ps with hold as func. Slew 0 pins over (worst
276 ps at SS), capacitance 0 over. Clock-pin slew 36.5 ps at TT; port-register
skew of clk_core 47.5, 34.3 and 28.2 ps at SS, TT and FF (limit 55.6), of
clk_fabric 4.4, 2.2 and 1.9 ps. IR drop VDD 2.62%, VSS 2.39% at 44.0 mW.
DRC, LVS (0 opens of 74,170 nets, 0 shorts), routing (0 violations), equiv,
rtl, gatesim, bench, coverage, mutants and the goals pass. The frozen check
found no change of ports, logic, placement, clock tree, pins, pin order or
outline against the routed database of rel3, nor of the wires on M1 to M7.
SLVT cells are 3,551 of 72,850 (4.87%), counted in the final netlist.

rel4: the release
-----------------

Commit 0fbc8f4 (a clean clone, empty ``build/``, CPUs 0 to 7 with 8
threads; the command in the first paragraph with ``SIGNOFF_FLAGS=--record``)
ran ``make signoff`` in one piece in 165 minutes, from 19:14:45 to 22:00:24
UTC, and ended with status 0:

============================  ========  ==============================================
step                          minutes   result
============================  ========  ==============================================
stages to GDS                 114       synthesis 3.7, floorplan 1.7, placement 10.7,
                                        clock tree 5.6, global route 26.1, detailed
                                        route 60.3, finishing 5.6; route 0 violations
                                        after eight iterations, as in rel3
timing ECO                    13        sign-off's extraction, 60 threshold swaps (the
                                        same as eco-swap-rel3), finishing and GDS
whole sign-off run rel4-full  30        SIGNOFF PASS
own checks and self-tests     9         all pass; each self-test fails on its bad input
============================  ========  ==============================================

Its routed database is byte for byte that of rel3 (``5_route.odb`` compared
with ``cmp``), and its ECO made the same swaps. An earlier clone of af9bb79
(rel4-stopped) was ended after 12 minutes, since its ``signoff/pending`` still
held the slack row that the ECO had made stale.

The sign-off run rel4-full (8 jobs) ended::

    SIGNOFF PASS tamarack_sac: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was N/A because the clone has no lock folder beside it (the release run
release-rel4 below compared it in the working checkout), and record because the
run wrote ``runs/signoff.csv`` with ``--record``. Its figures equal those of
eco-rel3-full above: setup +14.4 ps at SS, +174.7 at TT, +253.1 at FF; hold
+13.6, +8.1 and +3.5 ps; shift setup +759.6, +871.6 and +934.2 ps, hold as
func; 0 pins over the slew and capacitance limits; clock-pin slew 36.5 ps at
TT; port-register skew 47.5 ps at SS; IR drop 2.62% (VDD) and 2.39% (VSS) at
44.0 mW; 72,850 placed cells; die 38,071 um2. The own checks on its final
database: scan flush of 16 chains and 14,016 flops, the four-state check, the
GDS layer check, and the floorplan check (starting utilization 52.07%, SLVT
3,551 of 72,245 standard cells or 4.9%, M6 and M7 straps 11.2% and 18.6%,
72,245 standard cells, +0.3% from the planned 72,000).

The worst setup and hold paths at SS and FF are in
``runs/excerpts/rel4-full_worst_paths.txt``. The clock-pin slew at each
corner, read on rel4-full's database, SPEF and functional SDC with one corner
loaded at a time (run clkslew-rel4, ``scripts/clock_pin_slew.sh``): 43.3 ps at SS, 36.5 at TT and 34.4 at
FF, all at ``u_fill_engine.wseq_q[53]/CLK``, with none of 14,357 clock pins
over 60 ps.

release-rel4 and views-rel4
---------------------------

``runs/signoff.csv`` as rel4-full wrote it and rel4's layout picture were
committed (a1d3929), and ``signoff run signoff/tamarack_sac.toml --release
-D variant=base-eco --out build/signoff/release -j 8`` ran in the working
checkout of a1d3929 with its ``build/`` link pointed at rel4's build folder
for the run (CPUs 0 to 7, 29 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_sac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, ``make views`` in the clone of rel4 (CPUs 8 to 14, 19 minutes,
run views-rel4) kept the ECO's result as it was, extracted it again with
sign-off and wrote and checked the views: the abstract check, the timing
model check at SS, TT and FF (1,858 figures each, setup and hold within
0.01 ps of flat timing), the GDS layer check, the derived technology check
and the netlist comparison all pass. Release 1.0 is commit a1d3929.

