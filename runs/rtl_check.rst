RTL comparison and register arrays
==================================

The sign-off comparison of the netlist with the RTL failed on the clock-tree
database of passb (run cts-logic) after 2,100 s:

::

    fail registers: 5457 of 13170 registers' next states differ from the RTL
    fail macros: 91 of 2084 macro inputs differ from the RTL
    note: 1131 registers of the RTL have no partner: u_miss_table.entry_head[15][4], ...

The check pairs registers by name, and reads the RTL with every array kept at
its declared words. The synthesis script runs ``memory_share`` and
``opt_mem_widen`` before it maps memories to flip-flops, and those merged the
words of four arrays into wide rows, so their flip-flops were named after the
rows:

=============================  ==========  ==============================
array                          RTL         after synthesis
=============================  ==========  ==============================
``u_miss_table.entry_head``    16 x 6      2 x 48
``u_miss_table.entry_tail``    16 x 6      2 x 48
``u_pin_table.entry_count``    48 x 7      1 x 448
``u_lookup_in.skid``           2 x 64      1 x 128
=============================  ==========  ==============================

Every failing point had an unpaired register of these arrays in its fan-in
one cycle back, so the failures are a naming effect, not a difference in
function. The equivalence check of the synthesized against the final netlist
passed on the same database.

``flow/synth_canonicalize.tcl`` now maps every memory to flip-flops before
the coarse synthesis passes, so the arrays keep their words. Synthesis alone
with the hook (variant rtlfix, ``1_synth.odb``) then passed the comparison.
Its only failing item was the pending row of the check, which had become
stale and was removed later.

=================================  ======================  ======================
item                               without (rtlfix-2)      with (rtlfix-1)
=================================  ======================  ======================
registers                          5,451 of 13,165 differ  14,148 of 14,157 proved,
                                                           9 by 64 random runs of
                                                           20,000 cycles
macro inputs                       91 of 2,084 differ      2,084 of 2,084 proved
unpaired registers (RTL, netlist)  1,107 and 501           none
cells, flops                       66,397 and 14,032       66,242 and 14,032
run time of the check              2,808 s                 652 s
=================================  ======================  ======================

The hook came after the layout runs of this record (passb, passbr, passc),
so their netlists were synthesized without it. Run base was the first layout
built with it (record Sign-off of run base).
