Clock tree and global route
===========================

cts-1 read 289 ps of skew, and most of it was not register skew.
``report_clock_skew`` counts the clock gates' own clock pins, which the stock
tree builds on a tree of their own and means to arrive early:

::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 324 sinks.
    Clock net "clk_core_regs" for registers has 3637 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core

Measured at the flops, the stock tree kept the registers within 106 ps. The
real outliers were the SRAM clock pins (25 fF each), which the old hook hung
straight on register leaves and which arrived at 495 to 651 ps at SS. Five
other tree structures were tried without repair (gates among the flops,
gates lifted one and three levels, skipped gated nets, macro clustering), and
each was worse or no better. We kept the stock structure and gave each SRAM
clock pin a BUFx8 of its own fed from the net above its nearest register
leaf (``flow/clock_tree.tcl``).

The first repair after that tree stalled on scan enable:

::

    -285.798 ... u_ahb_regs.u_cdc.u_clock_gate_launch.u_icg/SE
    [INFO RSZ-0094] Found 962 endpoints with setup violations.

The flow SDC gave ``scan_en`` a 555 ps budget against the core clock, which
after the tree counts from a register's clock arrival, so paths to the fabric
clock gates overran the crossing bound. Sign-off holds ``scan_en`` at 0 in the
functional mode, so the flow SDC now gives it no setup budget and keeps the
hold budget, so that scan-input paths still get hold repair.

======================  ============  ===============
SS, ps                  cts-1         cts-2
======================  ============  ===============
setup WNS               -53.5         +1.2
hold WNS                -71.7         -20.1
free registers          404 to 475    404 to 481
gated registers                       371 to 448
SRAM clock pins         495 to 651    463 to 525
worst port register     not measured  62.0 from the mean (limit 55.5)
clock-pin slew          not measured  65.9 (limit 60 at TT, TT not measured)
======================  ============  ===============

Hold repair after the tree inserted 12,801 buffers, almost all on scan
inputs, where neighbouring chain flops sit up to 110 ps apart in clock
arrival. Ordering the chains by clock arrival should remove most of them.

Global route (grt-1) ended with no overflow. Nine gcells overflowed at the
fifth rip-up iteration, all in the two key and tag channels on the key
memories' read data, and were gone by the ninth. Usage was 37% on M2, 43% on
M3 and 5.8% on M7 (``runs/grt_congestion.png``). A fresh session that re-read
the SDC on the global routes still found hold misses at ports (-17.6 ps at
SS, ``scan_in[12]`` straight to a scan input), because the stage's SDC chose
its mean-arrival reference pins on placement parasitics.
``flow/grt_post.tcl`` now re-reads the SDC and repairs hold again in the
global-route stage. Detailed routing of grt-1 reached 6,347 violations after
its second iteration and did not finish in this session.

Delay buffers at the root
-------------------------

The tree builder reports 324 clock gates as the "macro" sinks of
``clk_core`` and 3,637 free registers on ``clk_core_regs``, and then balances
the two (``CTS-0033``), inserting 77 delay buffers for ``clk_core`` and 3 for
``clk_fabric`` in run base. Seven of them stand in series at the root of the
free register tree (``delaybuf_70_clk_core`` to ``delaybuf_76_clk_core``).
They balance the free registers against the gated ones. A gated register is
clocked through a gate and the gate's own tree of three levels below it, and
a free register has no such stage, so without the chain the free registers
would arrive about 110 ps ahead of the gated ones. In full-base2 at SS a free
register (``u_fill_engine.wb_issue[1]``) is clocked at 441.5 ps, of which the
chain gives 112 ps, and a gated register on the same pipeline
(``u_fill_engine.wb_next_sa[4]``) at 442.4 ps. The chain therefore stays.
A shallower gated tree would shorten the insertion delay of both branches,
and was not tried.

Far sinks
---------

In full-base2 four clock pins saw 65.5 ps of slew at TT against the 60 ps
limit, the worst ``u_fill_engine.gen_slot[5].slot_sa[15]``. The slot
registers of the fill engine sit beside their data in the pipeline, and that
flop stood 94 um from the leaf buffer of its gated tree. On the routed base
database 44 flops stood more than 50 um from their leaf driver, all but two
in the gated trees of the slots and the write-back stage, and 83 more than
35 um.
``split_far_sinks`` in ``flow/clock_tree.tcl`` now moves every sink further
than 30 um from the median of its leaf onto a copy of the leaf buffer, fed
from the same net and placed at the moved sinks' centre. In run exp1 it moved
80 sinks to 41 new leaf buffers, and the worst clock-pin slew at global route
read 49.1 ps at SS (``u_fill_engine.wseq_q[43]``). On the routed and
extracted release build rel2, which split 99 sinks onto 53 buffers, the
worst clock-pin slew was 44.4 ps at SS, 40.4 ps at TT and 39.6 ps at FF, all
at ``u_fill_engine.gen_slot[13].slot_seq[10]``, with no pin over 60 ps at any
corner (full-base2: 72.4, 65.5 and 62.2 ps). These figures come from a
session per corner on sign-off's SPEF of run rel2-check that reads the
slew at every register and gate clock pin (14,357 pins), and the TT figure
equals sign-off's own clock check (40.45 ps).
