Sign-off of run base
====================

Run base built the frozen RTL (a71eb63) from synthesis to GDS with the flow
of commit 4a1c928 on 8 threads: synthesis to the clock tree in 21 minutes,
global route with its repairs in 22.1 (41 setup and 150 hold buffers, no
overflow), detailed route in 62.4 (no violation after 8 iterations) and the
finishing steps in 4.7. The array hook of synthesis (record RTL comparison
and register arrays) is in this netlist.

``make signoff`` then ran the ECO of that commit (eco-base, record Timing
ECO on the routed database),
which routed the whole design again, and the whole sign-off run on its result
(full-base, 25 minutes with 8 jobs). To tell the two apart, slack, electrical
and clocks were also run on the routed database before the ECO
(pre-eco-base).

Checks that passed in full-base
-------------------------------

lock, placement, size, structure, grid, design, parasitics, corners,
crossings, lvs, coverage, equiv, bench (16 of 16 items, 1000 hit lookups per
1,000 cycles, hit latency 5), power (44.0 mW on the workload at SS), sdc,
constrained, exceptions, macros, ir (VDD 2.61%, VSS 2.36%), routing (0 opens,
0 shorts, 0 rule violations in 73,900 nets), gatesim, drc (the deck on 79 of
the 392 windows, with 63,230 markers in 16 rules that stock blocks break too
left unjudged), mutants and goals. The RTL comparison now pairs every register of
the netlist, so ``rtl`` failed only on its pending row, which was removed.
DRC and LVS treat the SRAMs as black boxes. ASAP7 has no LVS deck, so lvs
traced metal and vias to the cells' pins.

Slack, electrical and clocks
----------------------------

==================  ==========================================  ==========================================
item                pre-eco-base (before the ECO)               full-base (after the whole re-route)
==================  ==========================================  ==========================================
setup, func, SS     +8.7 ps                                     -187.1 ps, 15 endpoints, -0.732 ns in all
setup, func, TT     +180.3 ps                                   +63.1 ps
setup, func, FF     +261.5 ps                                   +203.8 ps
hold, func, SS      +15.5 ps                                    +16.9 ps
hold, func, TT      +6.4 ps                                     +8.4 ps
hold, func, FF      -3.9 ps, 12 endpoints, -21.6 ps in all      -4.0 ps, 4 endpoints, -8.2 ps in all
hold, shift, FF     as func                                     as func
slew over 320 ps    48 pins at SS (worst 376 ps)                150 pins at SS (worst 720 ps)
port buffers        scan_in[10] meets its first flop directly   passed
clock-pin slew, TT  65.5 ps on 4 of 14,032 pins (limit 60)      98.2 ps on 6 pins
port skew, core     49.0 ps at SS (limit 55.6)                  46.1 ps at SS
==================  ==========================================  ==========================================

The hold misses before
the ECO are SRAM inputs of the key memory, driven by registers of the same
clock whose leaf comes 51 ps before the SRAM's own clock buffer pair at FF:

::

    u_key_array.key_read_q[1]$_SDFF_PN0_/QN to u_key_array.gen_way[1].u_sram.u_macro/ce_in   -3.9 ps

The whole run on the database before the ECO
---------------------------------------------

The next ECO (eco2-base, in the same record) could not route its edits, so the
variant base-eco2 holds the routed database of base unchanged. The whole
sign-off run on it (full-base2, 22 minutes with 8 jobs) ended SIGNOFF OPEN:
25 checks passed, and slack, clocks and electrical failed only on the items
of ``signoff/pending``, with the figures of pre-eco-base above to the last
digit. The RTL comparison passed in full (7 of 7 items). Power was 43.9 mW on
the workload at SS, and the static IR drop 2.61% on VDD and 2.35% on VSS.
Routing, lvs and drc read as in full-base (63,351 unjudged markers in 17 rules
that stock blocks break too). The own checks passed on it: scan flush of 16 chains and
14,016 flops, four-state run, GDS layers, and the floorplan check (starting
utilization 52.07%, SLVT 4.9% of 71,661 cells, M6 11.2% and M7 18.6% of the
tracks), and each failed on its bad input.

The worst paths at SS and FF are in ``excerpts/full-base2_worst_paths.txt``,
written by ``scripts/worst_paths.py`` from that run's reports. The figures of
full-base2 (16 of them) are in ``signoff.csv``.
