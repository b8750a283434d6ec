PIN_DEPTH
=========

The requirements plan 64 pin-table entries and accept 32 to 96, and ask for
about 50,000 placed instances. The first synthesis of the whole RTL at 64
(run synth-64, ORFS synthesis at the slow corner) gave 88,454 cells with
14,150 flops, and the same RTL at 32 (synth-32) gave 69,371 cells with 12,935
flops. The pin table is the largest unit (three 24-bit compares per entry),
so the smallest depth came nearest the size and was set first.

The bench's workload run then measured 976 hit lookups per 1,000 cycles at
32. The depth also bounds the packets in flight. The 16 misses held open in
the throughput window take 16 credits, and the 16 left do not cover a hit's
round trip (5 cycles to the context, 2 to 6 in the engine model, and the
release path). The same run at 48 and at 64 measured 999 each, so the credits
no longer bind at 48.

=============  ==================  ==========================
``PIN_DEPTH``  synthesized cells   ``hit_lookups_per_kcycle``
=============  ==================  ==========================
32             69,371 (synth-32)   976
48             66,397 (place-2)    999
64             88,454 (synth-64)   999
=============  ==================  ==========================

The cell counts of 32 and 64 come from an earlier RTL than that of 48, which
had meanwhile lost about 11,000 cells in the core, so they are not a sweep of
one design. ``PIN_DEPTH`` is 48 from commit a71eb63. The missing lookup per
1,000 cycles at 48 looked like a bubble in the pipeline, not a credit. Sign-off
run full-base2 measures 1000 on the same RTL with the later testbench, and the
difference was not traced.

The plan's size was off. The design places about 67,000 cells before the
clock tree (place-2), against about 50,000 planned, because the line-state
vectors, the output queue and the write-back queue hold about 14,000 flops
where the plan counted 9,500. The corrected size is in the Tamarack-SAC design
plan, section Size.
