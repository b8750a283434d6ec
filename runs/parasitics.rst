Wire parasitics of the estimates against sign-off's extraction
==============================================================

Before routing, the flow times the design on estimated wires. At global route
``estimate_parasitics -global_routing`` builds an RC tree for every net from
its global route, with a resistance and capacitance per um for each routing
layer and a resistance per via cut, all set in ``flow/parasitics.tcl``.
Placement and clock tree synthesis use the single signal and clock values of
``set_wire_rc`` instead. Sign-off extracts the routed and filled database with
OpenRCX and the platform's pattern rules. It extracts one RC corner only, so
its SS, TT and FF SPEF files hold the same figures (all 73,549 nets checked).

Run base showed how far the two can drift apart. Global route read hold
+10.0 ps after repair, and the whole sign-off run full-base2 read -3.9 ps at
FF on the key memory enables and write data. It also found 48 pins over the
320 ps slew limit at SS, the worst at 376 ps. These are the A1 pins on
``net11644``, which the BUFx10 ``place11644`` drives. The flow did not repair
them before routing, although the estimate on the finished global-route
database reads 44 of them over the limit (below).

How we compared
---------------

``scripts/compare_parasitics.py`` runs one OpenROAD session per case on the
Liberty of the platform at SS and FF and the SRAM views of the project. Each
session reads the functional constraints and writes every net's wire R and C
as SPEF, the global-route length per layer, and the slews and hold slacks
below. The constraints are the working copy, which differs from what full-base2
read only in the clock-crossing exceptions. A second step matches the nets by name against sign-off's
``SS.spef`` and writes the tables. The netlist of 6_final matches that of
5_1_grt apart from 37 nets of 5_1_grt that 6_final does not hold, and these
are skipped. No other net has a different driver or load count, so 73,549
nets are compared.

Each net goes into one group. A clock net belongs to the SRAM feed or pin
buffers (``clkbuf_sram_*_feed``, ``clkbuf_sram_*_pin``), to the leaves (no
clock buffer among its loads) or to the trunk. A signal net with 32 loads or
more is high fanout. A signal net under 5 um of global route is short, and
any other signal net is grouped by the layer that carries most of its global
route. The ratios are estimate over extraction, as the sum over the group and
as the median over its nets.

===========  =================================================================================
run          what was run
===========  =================================================================================
rc-before    5_1_grt of base with the platform's layer RC, as the flow had it
rc-signoff   sign-off's database of full-base2 with its ``SS.spef``, in the same session setup
rc-fit       per-layer scale of C and R fitted on rc-before
rc-after     5_1_grt with the values of rc-fit
rc-fit2      the same fit on rc-after, whose values are now in ``flow/parasitics.tcl``
rc-after2    5_1_grt with ``flow/parasitics.tcl`` as it stands
rc-repair20  rc-before, then the slew repair of global route with ``-slew_margin 20``
rc-repair30  rc-after2, then the slew repair of global route with ``-slew_margin 30``
===========  =================================================================================

The estimate and sign-off sessions ran with 2 threads on CPUs 12 and 13, for
each case, as below for rc-after2 and rc-signoff. ``compare_parasitics.py
selftest`` shows that a SPEF file, wire-length report or net list that cannot
be read stops the comparison. The two repair runs were one-off OpenROAD
sessions with the same setup as rc-after2.

::

    scripts/compare_parasitics.py session --odb build/flow/results/asap7/tamarack_sac/base/5_1_grt.odb \
        --parasitics flow/parasitics.tcl --slew-report build/signoff/full/timing/func/SS/max_slew.rpt \
        --out build/rc/rc-after2
    scripts/compare_parasitics.py session --odb build/signoff/full/layout/final.odb \
        --spef build/signoff/full/parasitics/SS.spef --slew-report build/signoff/full/timing/func/SS/max_slew.rpt \
        --out build/rc/rc-signoff
    scripts/compare_parasitics.py compare --estimate build/rc/rc-after2 \
        --extracted build/signoff/full/parasitics/SS.spef --other build/signoff/full/parasitics/FF.spef \
        --other build/signoff/full/parasitics/TT.spef --reference build/rc/rc-signoff --net net11644 --fit

The fit takes the 26,782 signal and clock nets of 5 um and more. It scales
each layer's share of a net's estimate and drives the log of the ratio to
zero, with large misses weighted down so that detours do not pull the bulk.
Because it fits against the global-route lengths, the values also absorb the
usual difference between global and detailed route lengths. A third pass on
rc-after2 moved no layer by more than 0.5% except M2 resistance (3%), so we
stopped there.

Per layer
---------

Estimate over extraction, rc-before then rc-after2. "Within 5%" counts the
nets whose own ratio lies within 5%.

==========  ======  ===========  ===========  ===========  ===========  ===========  ===========
group       nets    C sum        C median     R sum        R median     C within 5%  R within 5%
==========  ======  ===========  ===========  ===========  ===========  ===========  ===========
M2          8,082   1.108 0.956  1.172 0.999  1.166 0.999  1.182 1.021  17% 19%      15% 24%
M3          9,546   1.044 0.961  1.080 0.985  1.093 0.966  1.128 1.000  27% 25%      22% 27%
M4          3,861   0.984 1.004  0.992 1.012  1.052 0.976  1.080 1.006  31% 32%      28% 33%
M5          1,354   1.041 0.973  1.034 0.967  1.051 0.966  1.067 0.985  19% 16%      33% 56%
M6          1,189   0.965 0.917  0.982 0.938  1.034 0.967  1.039 0.977  23% 22%      53% 65%
M7          237     0.922 1.022  0.912 0.993  1.043 0.987  1.054 1.003  14% 21%      42% 75%
under 5 um  46,377  1.753 1.496  2.018 1.713  1.498 1.362  1.561 1.427  3% 6%        4% 7%
all         73,549  1.088 1.011  1.474 1.276  1.177 1.053  1.325 1.192  10% 12%      10% 15%
==========  ======  ===========  ===========  ===========  ===========  ===========  ===========

The layer values that result are below, with the platform's for reference.
The via resistances are those that sign-off extracts with and did not change.

=====  ===================  ==============  ==================  =============
layer  R platform (ohm/um)  R now (ohm/um)  C platform (fF/um)  C now (fF/um)
=====  ===================  ==============  ==================  =============
M2     46.23                34.94           0.1845              0.1513
M3     36.33                31.83           0.1540              0.1439
M4     20.31                19.77           0.1894              0.2046
M5     19.30                17.64           0.1716              0.1546
M6     11.86                11.36           0.1761              0.1646
M7     12.53                11.97           0.1470              0.1767
=====  ===================  ==============  ==================  =============

For placement, ``set_wire_rc`` takes the layer values weighted by the global
route length on base: 26.6 ohm/um and 0.161 fF/um for signals (25% of the
length on M2, 34% on M3, 19% on M4, the rest above), 26.2 ohm/um and
0.158 fF/um for clocks. The clock value used to be that of M5, but in the
global route of base the leaf nets run 85% of their length on M2 and M3, and
only the trunk and SRAM feed nets keep to M5 and above.

The medians of the layer groups are now within 2% on C and R, except M5 and
M6 capacitance (3% and 6% low). The sums stay within 5% except M6 capacitance
(8% low). Net by net the spread stays wide. Only 16% to 32% of the nets of a
layer group lie within 5% on C, and 24% to 75% on R, because the global route of a single net can differ from
its detailed route by a detour or a layer change that no per-layer value
follows.

Clock and high-fanout nets
--------------------------

================  =====  ===========  ===========  ===========  ===========
group             nets   C sum        C median     R sum        R median
================  =====  ===========  ===========  ===========  ===========
clock, trunk      943    1.279 1.181  1.499 1.374  1.245 1.185  1.311 1.255
clock, SRAM feed  18     1.005 0.943  1.037 0.954  1.050 0.982  1.048 0.982
clock, SRAM pin   18     1.567 1.476  1.668 1.615  1.461 1.320  1.442 1.307
clock, leaf       1,198  1.140 1.026  1.158 1.029  1.212 1.071  1.219 1.077
fanout 32+        726    1.266 1.099  1.206 1.045  1.218 1.071  1.116 0.991
``net11644``      1      1.004 0.878               1.035 0.918
================  =====  ===========  ===========  ===========  ===========

On ``net11644`` the totals were right before the change, but what sets the
slew at a far pin is the resistance between it and the driver, and that is
short in the estimate:

=======================  =========  =========  =========
driver to A1 pin (ohm)   rc-before  rc-after2  extracted
=======================  =========  =========  =========
worst (``_070639_/A1``)  3,151      2,679      3,839
mean over the 96 loads   1,979      1,681      2,277
=======================  =========  =========  =========

The global route is a tree over gcells, while the detailed route reaches
each of the 96 pins on its own, on a longer path. So the resistance sits
differently along the net even where the sum agrees, and this no per-layer
value can correct.

Slew and hold
-------------

Slew is read at SS, hold at FF. The extracted figures come from rc-signoff,
which has the same libraries and constraints as the estimate runs, so the
difference between the columns is due to the parasitics and the small
placement changes after global route.

===============================================================  =========  =========  ==========
figure                                                           rc-before  rc-after2  rc-signoff
===============================================================  =========  =========  ==========
worst slew at the 48 pins (ps)                                   342.8      282.1      376.4
of those 48, over 320 ps                                         44         0          48
slew ratio at those pins, lowest                                 0.905      0.745
slew ratio at loads of nets of 16+ loads, 1st percentile         0.817      0.716
slew ratio at loads of nets of 16+ loads, median                 1.020      0.957
hold at ``gen_way[0]`` ``ce_in`` (ps)                            +64.4      +64.2      +58.9
hold at ``gen_way[1]`` ``ce_in`` (ps)                            +23.2      +22.8      -9.7
hold at ``gen_way[2]`` ``ce_in`` (ps)                            +87.8      +77.0      +58.7
hold at ``gen_way[3]`` ``ce_in`` (ps)                            +70.6      +70.4      +56.7
hold gap over endpoints under 60 ps, median (ps)                 1.7        1.4
hold gap, 99th percentile (ps)                                   14.0       12.7
hold gap, largest (ps)                                           49.5       38.4
===============================================================  =========  =========  ==========

The slew ratio is estimate over extraction at the 27,787 loads of nets with
16 loads or more that extract above 150 ps. The hold gap is estimate minus
extraction at the 21,071 endpoints (rc-after2) under 60 ps in both.

Hold at ``gen_way[1]`` ``ce_in`` is 32.5 ps apart, and the parasitic values
do not close it. The path reports of rc-after2 and rc-signoff show where it
goes:

===========================================  ==========  ==========
hold path to ``gen_way[1]`` ``ce_in`` (ps)   rc-after2   rc-signoff
===========================================  ==========  ==========
launch clock latency, register tree          225.5       204.8
clock to QN, ``key_read_q[1]`` (load in fF)  50.6 (9.5)  41.7 (5.6)
data arrival                                 318.9       286.5
capture clock latency, SRAM feed and pin     261.4       260.8
slack                                        +22.8       -9.7
===========================================  ==========  ==========

The launch flop hangs on the register tree, whose trunk nets the estimate
still puts 18% high. The memory's clock comes through the SRAM feed and pin
buffers, and there the estimate is within 1 ps. The short QN net is estimated at 1.7 times its
extracted load. Both errors make the data late against the clock, so the
estimate reads hold too well on exactly the SRAM inputs that are launched
from the register tree.

Note that the same session on sign-off's own SPEF reads -9.7 ps where
sign-off read -3.9 ps (full-base2). The sessions here take the platform's
sequential libraries, and sign-off times one corner per session on its own
copy of them, but we have not traced the 5.8 ps. The comparison between the
estimate and the extraction is made in one setup and is not affected.

What it means for the margins
-----------------------------

The new values make the estimate agree with extraction on the bulk of nets,
so the margins must now carry what per-layer values cannot express.

Slew. At the loads of large nets the estimate reads 0.716 of the extracted
slew at the 1st percentile and 0.745 at the 48 pins of base. To keep the
extracted slew under 320 ps there, the slew repair at global route needs
``-slew_margin 30`` (224 ps in the estimate) with these values. The margin of
20 (256 ps) that base used would leave those pins at up to 256 / 0.745 =
344 ps.
With the platform's values the same pins read 0.905 at the lowest, since
their higher M2 and M3 values made up for part of the missing path
resistance.

Hold. The gap between estimate and extraction depends on the endpoint:

============================  =========  ======  =====  =====  ===========================
endpoints under 60 ps         endpoints  median  99%    most   missed on extraction
============================  =========  ======  =====  =====  ===========================
SRAM inputs                   687        9.5     25.7   38.4   39 (38 on ``gen_way[1]``)
all others                    20,384     1.4     8.0    13.7   4
============================  =========  ======  =====  =====  ===========================

The gaps are in ps, for rc-after2 against rc-signoff (rc-before: 33.0 and
49.5 ps at the 99th percentile and most on SRAM inputs, 9.7 and 15.1 ps on
the others). The present hold margin of 10 ps therefore covers the flops but
not the SRAM inputs. For these, the repair must reach a slack of the gap
itself, which means 16 ps over the margin for 99% of them and 28.4 ps for
the worst. A hold uncertainty of 40 ps on the SRAM clock pins during the
repair at global route (8 ps of the constraints and 32 ps) covers all of
them with a few ps to spare. The flow took 32 ps in place of the constraints'
8 ps (``flow/grt_post.tcl``), which covers the 99th percentile and leaves the
tail to the ECO. Note that rc-signoff reads 5.8 ps less slack
than sign-off itself at ``gen_way[1]`` ``ce_in``, so these gaps are on the
safe side. A hold margin of 25 ps for every endpoint instead would reach
13,072 endpoints in rc-after2, against 269 under the present 10 ps and 9,171
under 20 ps, the margin at which repair stalled (run grt-base20).

The two repair runs redo the slew repair step of global route on 5_1_grt
(``global_route -start_incremental``, ``repair_design``, ``global_route
-end_incremental``) and read the estimate again. Neither result was routed or
extracted.

===========  ========  ================  =======  =========================
run          values    ``-slew_margin``  found    worst at the 48 pins (ps)
===========  ========  ================  =======  =========================
rc-repair20  platform  20                1 net    342.8 before, 74.9 after
rc-repair30  fitted    30                64 nets  282.1 before, 111.3 after
===========  ========  ================  =======  =========================

rc-repair30 inserted 100 buffers in 53 nets and resized 11 cells. In
rc-repair20 ``net11644`` was the only slew violation, and one buffer fixed
it. So the repair that base ran on the same nets should have seen it. In
``flow/grt_post.tcl`` the setup and hold repair follows the slew repair, and
it does not check slew, so it most likely left this net over the limit.

Open points
-----------

- The values have not been through a build yet. The next build of the flow
  is their first test, and the fit was made on base alone.
- In base the estimate already read 44 of the 48 pins over 320 ps after the
  global-route repair. rc-repair20 points to the setup and hold repair that
  runs after the slew repair, but which of its moves did it was not traced.
  A second slew repair after it would close this kind of gap.
- Short nets (63% of all nets) stay 1.5 times high on C and 1.4 times on R.
  We take this to come from the global route, which reaches a pin through
  its gcell, but did not check it. The same
  holds for the SRAM pin nets. No per-layer value can correct this without
  upsetting the long nets.
- The estimate has no coupling capacitance, and sign-off's coupling is
  grounded in the timer, so the comparison of totals is fair for timing but
  says nothing about crosstalk.
- The 5.8 ps between this session on sign-off's SPEF and sign-off itself at
  ``gen_way[1]`` ``ce_in`` is not explained.

Outcome in the release build
----------------------------

The fitted values went into the release build rel2 (commit cb3a633), whose
global route read setup +13.8 ps. Sign-off's extraction of the routed result
read -62.0 ps at SS on the key memories' write data (88 endpoints, TNS
-1,589 ps, run rel2-check). The failing paths pass a five-level buffer tree
with fanouts up to 79. On rel2's global-route database the fitted values
read the worst of them at +25.1 ps and the platform's values at -16.7 ps.
The fit matches each layer's total R and C, but the delay of a large net
rests on the resistance between its driver and its far pins, which the
global route's trees put low, and the platform's higher capacitance on such
nets had made up for that in base. The flow therefore keeps the platform's
values (commit 4fa9596), with the slew margin of 30% and the second slew
repair that this comparison led to. The same build met slew (0 pins over)
and hold (+2.1 ps at FF) at sign-off (record Release builds).
