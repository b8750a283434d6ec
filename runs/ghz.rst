Release 2.0, the 1 GHz grade
============================

Release 2.0 builds release 1.5's function anew from synthesis with
``clk_core`` at 1.000 ns, on release 1.5's outline and pins (design plan,
section Speed grades). This record gives the development runs of the
variant ``ghz``, each judged at placement and after the clock tree before
detailed routing, and what each one changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - ghz1
     - first run: release 1.5's flow at 1,000 ps, release 1.5's die and
       core, synthesis mapped for 1,000 ps
     - placement: 33 endpoints under zero before repair, -18.5 ps, none
       after (+0.8 ps, ideal clocks). After the tree: 505 endpoints, -199.4
       ps before repair and 9 at -33.8 ps after it, every one a clock
       gate's enable from a port or next to one. The stage then stopped
       (``ODB-0369``: the reset legs' delay cells were made dont_touch
       before they were connected)
   * - ghz1 (second tree)
     - delay cells connected, and supplies joined, before dont_touch; the
       spare planner given every row segment of a height (rows stop at the
       macros, and the first version kept one segment a height, so the
       planner found no room under the north memories)
     - tree as before; global route's repair stood at -44.4 ps with its
       15 ps margin (-29.4 ps) on the context queue's gates and was
       stopped, since its cause was known
   * - ghz2
     - the context queue's gates without ``context_ready`` (the first half
       of what is now ``eco/gate_enables.patch``); gates with less than 30 ps of
       enable slack after the tree take the SLVT twin
     - the locked testbench, coverage and mutants pass on the patched RTL
       (ghz2-function: hit latency 5 cycles, 1000 lookups a kcycle).
       After the tree: 4 endpoints at -68.5 ps before the swaps, -35.5 ps
       after, on the pin table's entry gates: a 48-input OR mapped as a
       chain of eight SLVT OR gates. Stopped in global route
   * - ghz3
     - synthesis mapped for 800 ps, the period less a gate's clock lead;
       gate swaps below 15 ps of enable slack only
     - stopped in the tree stage: the netlist at 800 ps was identical to
       ghz2's at 1,000 ps (same md5), since the speed script's mapping
       does not read the target. Its first start mapped for 1,000 ps
       anyway, because ORFS writes the period file only when the SDC's
       date changes; the stage runner now removes it before synthesis
   * - ghz4
     - synthesis back at 1,000 ps; the pin table's entry gates load the
       lowest free entry on every dispatch, hit or not (second half of
       ``eco/gate_enables.patch``)
     - the locked bench, coverage and mutants pass on the patched RTL
       (ghz4-function: 5 of 5, hit latency 5 cycles). After the tree and
       its repair: setup +1.8 ps with no violation, 1,956 hold buffers,
       7 gates on the SLVT twin, port registers within 46.3 ps (bound 50),
       10 reset-leg delay cells, and the spare set of 715 cells in 55 groups.
       Global route: no overflow (M3 at 44.7% of its derated tracks, the
       most), 623 setup endpoints at -121.8 ps before repair and none after
       it with its 15 ps margin, 544 hold endpoints at -35.6 ps (the key and
       tag SRAMs' write data) and none after 835 buffers with its 10 ps
       margin (``runs/excerpts/ghz4-grt.txt``). Detailed routing started
       from this database (ghz4-signoff)
   * - ghz4-signoff
     - ``make signoff`` in the working checkout of 764998a on ghz4's global
       route database (CPUs 8-14, 8 threads), beside the release build
       rel20 of the same commit on CPUs 0-7
     - 128 minutes, status 2. Routing: 0 violations after 70 minutes. The
       timing ECO swapped 16 cells (setup +4.5 ps, hold +2.1 ps in its
       session). Sign-off: SIGNOFF FAIL, 23 passed; setup +4.5 ps at SS,
       hold +4.4 ps at FF against the 6 ps reserve (goals), equiv and rtl
       15 registers, gatesim 6 runs, slew 25 pins over 320 ps at SS, port
       register skew 50.3 ps against 50 (5 of 888); the spare check failed
       with 34 cells over 25 um (49.4 um). rel20 had written the same
       placed and tree databases (same md5) and was stopped in routing
       (``runs/excerpts/ghz4-signoff.txt``, section Sign-off of ghz4)
   * - ghz5
     - the scan-out paths cut off shared nets before the reorder; the nets
       behind ``test_mode`` repaired for slew with the case lifted; port
       registers beyond 34 ps moved to a leaf within 30 um; the spare plan
       over the free row stretches too; a second hold pass to 14 ps after
       global route, and ECO swaps to 12 ps of hold
     - Two global route stages stopped with EST-0104 (inconsistent
       parasitics state; ghz5a, ghz5b) when the hold pass came after
       release 1.5's repair, which ends with the supplies joined again; it
       now comes first. Tree stage: all 16 scan-out paths cut off shared
       nets, 15 nets behind ``test_mode`` repaired with 9 buffers, setup
       +1.8 ps after repair, 63 port registers moved and 27 left over
       34 ps (the worst +43.0 ps against ghz4's +46.3), sign-off equiv on
       its database 6 of 6 (equiv-ghz5-cts). Global route: no overflow,
       the spare set of 819 cells in 63 groups within 22.68 um, the hold
       pass 678 buffers to +14.0 ps, release 1.5's repair 675 setup
       endpoints to none with its 15 ps margin and 493 hold buffers
       (``runs/excerpts/ghz5-grt.txt``). Detailed routing started from
       this database and was stopped by the end of the session; the
       machine was replaced before the next one, so no routed database or
       sign-off of ghz5 exists
   * - ci20a
     - ``.ci/run`` from a clean clone of the first flow commit, empty HOME,
       CPUs 7-14, on the grade's variant
     - 7 of 7 parts passed in 1,134 s
   * - ci20b
     - ``.ci/run`` from a clean clone of 363b394, empty HOME, CPUs 7-14,
       beside ghz5's tree and global route stages on CPUs 0-7
     - 7 of 7 parts passed in 978 s (16.3 minutes)
   * - rel20
     - release build of 6f182e1 (the first form of the fourth patch) from a
       clean clone with an empty build folder, CPUs 0-7, 8 threads
     - tree: 16 scan-out paths cut, 15 port registers moved and none left
       over 34 ps, setup +1.1 ps after repair, 452 hold buffers. Global
       route: no overflow, the spare set of 806 cells in 62 groups within
       22.87 um, the hold pass 559 buffers to +14.0 ps, the repair 553 setup
       endpoints to none with its 15 ps margin and 467 hold buffers.
       Detailed routing reached 46 violations in its fourth iteration and
       was stopped there, since the bench's new case had shown the first
       form wrong and rel22 needed the CPUs
   * - rel21
     - release build of ddfd46e (the committed fourth patch), clean clone,
       empty build folder, CPUs 7-14, 8 threads; pulled to 5e5f2f2 (bench
       and documents only) before its sign-off
     - tree: 16 scan-out paths cut, setup +0.02 ps after repair, 627 hold
       buffers, and 335 port registers of one fill-engine branch left 34
       to 47.6 ps early with no leaf near the mean within 30 um. Global
       route: no overflow, the spare set of 793 cells in 61 groups within
       22.52 um, the hold pass 540 buffers to +14.0 ps, the repair 347
       setup endpoints to none with its 15 ps margin and 235 hold buffers.
       Detailed routing: 121.8 minutes, no violation. Sign-off: FAIL, 26
       checks passed; ``clocks``: port skew at SS 55.6 ps (bound 50), 184 of
       888 port registers over, the worst ``u_fill_engine.fill_data[51]``;
       ``goals``: hold 2.8 ps at FF (goal 6 ps), ``scan_in[7]`` into a
       fill-engine slot register. Setup +9.3 ps at SS, 75,830 placed cells,
       55.96% utilization, 46.08 mW, IR drop 2.73%. ``make views`` then
       built release 1.5's integration ECO on the grade's database, which
       stopped in its synthesis ECO (mended in a6fe43f)
   * - rel22
     - rel21 with the early port registers behind buffers of their own
       (822cea6), CPUs 0-7, 8 threads; its synthesis, floorplan and
       placement are rel21's, copied, since their stamps are unchanged
     - tree: 335 port registers behind 22 BUFx2, the worst port register
       35.2 ps from the mean after the tree. Global route 43.9 minutes,
       detailed routing 112.2 minutes, no violation. Sign-off was cut off by
       the end of the session after 19 of its checks; ``clocks`` failed:
       clock slew at TT 75.6 ps (limit 60) on 174 of 14,169 pins, all behind
       the new buffers (15 to 26 registers each, spread over up to 20 um),
       and port skew at SS 50.7 ps on one register,
       ``u_fill_engine.fill_entry[0]``, which had been -35.2 ps after the
       tree, not buffered, once the buffered registers raised the mean.
       Its timing reports read setup +5.2 ps at SS and hold +8.5 ps at FF
   * - rel23
     - rel22 with a leaf's early port registers split to at most 8 a
       buffer (6efdc3c), CPUs 0-7, 8 threads
     - tree: the unbuffered ``fill_data`` registers at -33.5 ps from the
       mean and 63.7 ps of clock slew at SS behind a buffer
       (``wseq_q[4]``); stopped at global route
   * - rel24
     - every port register still earlier than 28 ps behind a buffer of at
       most 6 registers within 10 um, in up to 3 passes (0ecc40c), CPUs
       0-7, 8 threads; synthesis, floorplan and placement copied from
       rel22's build, their stamps unchanged
     - tree: 394 port registers behind 88 buffers in two passes, the worst
       slew behind them 42.8 ps at SS. Global route 36.5 minutes, no
       overflow, the spare set of 793 cells in 61 groups within 22.57 um.
       Detailed routing 113.6 minutes, no violation. The ECO's session read
       setup -2.7 ps and hold +8.8 ps and swapped 18 cells (+6.3, +11.6
       ps). Sign-off: FAIL, 27 checks passed, ``goals`` failed: hold
       +3.7 ps at FF against the 6 ps reserve, ``scan_in[7]`` into
       ``u_fill_engine.gen_slot[12].slot_sa[8]``'s scan input, which the
       ECO's session had read at 11.6 ps (section Hold at the fast
       corner). ``clocks`` passed: port skew 35.9 ps at SS, clock slew
       45.7 ps at TT. Setup +6.3 ps at SS, 76,222 placed cells, 56.04%
       utilization, 46.15 mW, IR drop 2.72%
   * - rel25
     - release build of 82a1a9b from a clean clone and an empty build
       folder, CPUs 7-14, 8 threads
     - every sign-off figure as rel24's, the same 27 checks passed and
       ``goals`` failed on the same hold path (+3.7 ps at FF). The own
       checks stopped at the size check: 793 spare cells against the
       plan's 819, ghz5's count. ``make views``: derived technology,
       abstract, GDS layers, netlist and view periods pass; the
       timing-model check fails at SS, TT and FF on 6 of 1,862 figures
       each (section Reset legs and views)
   * - rel26
     - the ECO stage and sign-off again on rel25's routed database, with
       the grade's own swap ECO (``flow/eco_swap_ghz.tcl`` of c15a856, then
       differing in comments only), CPUs 0-7, 8 threads
     - the session read ``scan_in[7]``'s path at +3.9 ps, swapped its
       register to flavour R (+6.9 ps) and 25 other cells. Sign-off:
       **SIGNOFF PASS**, 28 checks passed (``runs/excerpts/rel26-signoff.txt``):
       setup +6.3 ps at SS, +141.0 at TT, +197.5 at FF; hold +20.7, +12.7,
       +6.7 ps; shift setup +539.4 ps at SS; port skew 35.9 ps at SS; clock
       slew 45.7 ps at TT; IR drop VDD 2.72%, VSS 2.48%; 46.15 mW. The own
       checks, with the plan's count of 793, pass: spare distance 22.68
       um, 74,800 standard cells and 793 spares, SLVT 5.7%; the reset
       offset run passes with the bench expecting version 2 (c15a856).
       ``make views`` (CPUs 0-6, 25 minutes): every check passes but the
       timing model's, which fails at SS, TT and FF on the same 6 figures
       as rel25's
   * - rel27
     - the grade's own reset-leg delay cells and a buffer beside
       ``axi_bready``'s pin (05c3fa9, built from a commit with the same
       stage content whose tree procedures still stood in
       ``flow/clock_tree.tcl``), CPUs 7-14, 8 threads; synthesis,
       floorplan and placement copied from rel25's build
     - tree: 12 reset-leg delay cells, ``axi_bready``'s buffer 115 um from
       its driver, 394 port registers behind 88 buffers as in rel24. Global
       route 44.7 minutes, no overflow, the spare set of 793 cells in 61
       groups within 22.57 um. Detailed routing 134.4 minutes, no
       violation. The ECO's session read setup -32.0 ps and hold +5.4 ps
       and swapped 31 cells (+5.8, +12.1 ps). Sign-off: **SIGNOFF PASS**,
       28 checks passed (``runs/excerpts/rel27-signoff.txt``): setup +5.8
       ps at SS, +147.1 at TT, +206.8 at FF; hold +29.4, +17.1, +11.1 ps,
       the worst from ``axi_rdata[40]``; shift setup +541.2 ps at SS; port
       skew 37.5 ps at SS; clock slew 39.5 ps at TT; IR drop VDD 2.72%, VSS
       2.48%; 46.10 mW, leakage at SS 0.948 mW (``make corner-power``);
       76,211 placed cells, 56.02% utilization. Its own size check read the
       plan of its commit (819 spares) and failed; run again with the plan
       of c15a856, the own checks pass: 74,789 standard cells and 793
       spares, spare distance 22.57 um, SLVT 5.7%, M6 11.2%, M7 18.6%;
       the reset offset run passes at version 2. ``make views``: every check
       passes but one figure of the timing model at SS and TT,
       ``lookup_ready``'s falling reset leg 32.8 and 22.4 ps ahead of its
       flop leg (bound 20 ps; rising +6.9 ps at SS); FF passes; ``axi_bready``'s
       clock to output within 0.2 ps of flat timing

Clock gate enables
------------------

ghz1's worst path after the tree, in an analysis session on its database
with placement parasitics at SS:

::

    clock clk_core at the reference pin              432.56
    input external delay                    500.00   932.56 v
    context_ready (in)                       17.12   949.68 v
    input936/Y (BUFx12f_ASAP7_75t_SL)        22.57   972.25 v
    ...six SLVT gates...
    _100544_/Y (NOR2x2_ASAP7_75t_SL)         31.71  1135.96 ^
    u_context_out.gen_entry[3].u_gate.u_icg/ENA     1145.48 ^
    clkbuf_leaf_64_clk_core/Y                       1216.37 ^
    u_context_out.gen_entry[3].u_gate.u_icg/CLK     1217.21 ^
    clock uncertainty                       -30.00  1187.21
    library setup time                      -75.56  1111.66
    slack (VIOLATED)                                 -33.82

The port budget counts from the mean arrival (432.6 ps), while the gate
takes its clock at 217.2 ps, ahead of its own registers (403.9 ps) by its
delay and a three-level gated branch. The queue's registers had 218 ps of
setup slack out and 277 ps in, but only 16.7 to 19.0 ps of hold in, so
delaying the gate's clock was no fix. The context register's gate (-10.7
ps) and the write-back gate (``axi_awready``, -25.7 ps) had the same cause.
With the SLVT twin on the gates under 30 ps, the context register's gate
read +30.7 ps in the same session.

ghz2's worst path after the tree:

::

    u_tag_array.p3_same_set_q/CLK                    446.15 ^
    ...six gates of the match...
    _094956_/Y (OA21x2_ASAP7_75t_SL)         43.67   729.70 v
    _094966_/Y (OR5x2_ASAP7_75t_SL)          99.10   828.80 v
    _094968_/Y (OR4x2_ASAP7_75t_SL)          61.68   890.48 v
    _094969_/Y (OR5x1_ASAP7_75t_SL)          57.42   947.90 v
    _094970_/Y (OR4x1_ASAP7_75t_SL)          47.89   995.79 v
    _094971_/Y (OR3x2_ASAP7_75t_SL)          49.42  1045.21 v
    _094972_/Y (OR4x2_ASAP7_75t_SL)          67.72  1112.92 v
    _094973_/Y (OR3x1_ASAP7_75t_SL)          47.07  1159.99 v
    _101035_/Y (OR3x2_ASAP7_75t_SL)          38.02  1198.02 v
    u_pin_table.gen_entry[47].u_gate.u_icg/ENA      1217.22 ^
    u_pin_table.gen_entry[47].u_gate.u_icg/CLK      1252.24 ^
    slack (VIOLATED)                                 -35.46

Synthesis maps for the period at every end, so it saw this chain as fast
enough, and a clock gate's enable has about 200 ps less.

Sign-off of ghz4
----------------

ghz4's first sign-off (``runs/excerpts/ghz4-signoff.txt``) found five
causes, each fixed at its stage in ghz5:

- Function. Sign-off's equiv and rtl found 15 registers whose next state
  differs (the miss table's entry 7, its wake and overflow flags, the tag
  array's same-set and last-owner registers), and gatesim failed six runs.
  ``signoff run --only equiv`` with each stage's database as the final one
  passed on the placed database and failed on the tree, global route and
  final ones. Probes in a copy of the tree stage's hook on the placed
  database showed the pin ``wire16361/A`` leaving ``entry_count[7][2]``'s
  net for ``p4_dispatch``'s at the scan reorder: the buffer also drove the
  chain's old ``scan_out`` path, the reorder's walk back from the port
  passed it, and the join to the new tail moved its two logic loads with
  it. ``flow/scan_out_cut.tcl`` now cuts all 16 paths off their shared nets
  first, and sign-off's equiv passes on ghz5's tree database
  (equiv-ghz5-cts: 6 of 6).
- Slew. ``test_mode`` is 0 under the functional constraints, so no repair
  saw its nets; it drove 14 pins and a NAND2x1 behind it drove 11 output
  gates, up to 50 um apart, 447 ps at SS. ``flow/case_slew.tcl`` repairs
  them with the case lifted (ghz5: 15 nets, 9 buffers).
- Port register skew, 50.3 ps at SS against 50: the tree stage had left
  21 registers over its 38 ps bound with no leaf within 20 um. ghz5 moves
  registers beyond 34 ps to a leaf within 30 um.
- Hold reserve, +4.4 ps at FF on ``fill_data`` into ``tag_wdata_q``: see
  the design plan, section Speed grades, Hold reserve.
- Spare reach: the global route stage's long-wire buffers at the west edge
  (``wire18456`` and seven more within 10 um of it) stood 49.4 um from a
  whole group; the planner now covers the free row stretches as well.

Port registers
--------------

The design plan's threshold for moving a port register after the tree is
sign-off's bound less each grade's allowance for routing (section Speed
grades). The runs behind the allowances:

- 900 MHz, 10.5 ps: with registers moved beyond 45 ps, the worst port
  register after routing was 49.0 ps from the mean (full-base2), 6.5 ps
  inside the 55.55 ps bound.
- 1 GHz, 16 ps: with registers moved beyond 38 ps, the worst still ended at
  50.3 ps (ghz4), 12.3 ps above that threshold, so the grade moves
  registers beyond 34 ps.
- In the release build of ddfd46e (rel21) one branch of the fill engine
  came out early as a whole: 335 port registers stayed 34 to 47.6 ps early
  with no leaf near the mean within 30 um, and sign-off read 55.6 ps.
- rel22 hung them on 22 BUFx2 fed from their leaves, 15 to 26 registers
  each; the worst port register was 35.2 ps from the mean after the tree.
  Sign-off read 75.6 ps of clock slew at TT on 174 pins behind those
  buffers, and 50.7 ps on ``fill_entry[0]``, which the pass had not
  buffered: it was -35.2 ps only once the buffered registers had raised
  the mean, and gained 15.5 ps between the tree and sign-off.
- rel23 split the buffers to at most 8 registers: the unbuffered
  ``fill_data`` registers stood at -33.5 ps after the tree and the worst
  slew read 63.7 ps at SS, so it was stopped at global route.
- rel24 buffers every port register still earlier than 28 ps, at most 6
  within 10 um a buffer, in passes that recompute the mean: 394 registers
  behind 88 buffers in two passes, the worst slew behind them 42.8 ps at SS,
  and the worst port register +29.1 ps from the mean after the tree.

Hold at the fast corner
-----------------------

In rel24 and rel25 sign-off read hold +3.7 ps at FF on one path, against
the 6 ps reserve, where the ECO's swap session had read +11.6 ps and left
it as no swap helped:

::

    clock clk_core at the reference pin     u_miss_table.gen_entry[4].sa_q[18]  194.1
    scan_in[7] (in)                                                    1.2   195.3 v
    scan_in_buffer_7/Y (BUFx2_ASAP7_75t_R)                            21.8   217.1 v
    u_fill_engine.gen_slot[12].slot_sa[8]/SI (SDFHx1_ASAP7_75t_L)      7.4   224.4 v
    clock at the register                                                    208.0 ^
    clock uncertainty, library hold time                               8.0 + 4.8
    slack (MET)                                                                3.7

The swap session loaded both corners and read the constraints before the
parasitics, so the register that the port delays count from was picked with
no wire load and stood some picoseconds late at the fast corner. Sign-off
reads each corner in a session of its own, after the parasitics. The
grade's swap ECO (``flow/eco_swap_ghz.tcl``) reads the parasitics first: the
reference register then stood 0.18 ps from the fast corner's mean and the
session read the path at +3.9 ps. The path's one cell was of the slowest
flavour already, so the ECO may now swap a hold miss's own register: the
scan flop of flavour R reads +6.7 ps in a session of the fast corner alone
on rel25's database and +6.7 ps at sign-off (rel26). The 900 MHz grade's
swap ECO stays as release 1.5 ran it.

Reset legs and views
--------------------

rel25's views were the grade's first. The timing-model check held the
reset legs to release 1.2's delay cells, sized for the 900 MHz layout. At
SS, lookup_ready's leg (1 cell) led its flop leg by 42.4 and 73.7 ps (rise,
fall), release_ready's (none) by 81.5 and 96.6 ps, against the 20 ps
bound; axi_bready's (3 cells) trailed by 118.0 and 100.8 ps, axi_wvalid's
(2) by 32.1 and 33.5 ps. ``axi_bready``'s pin stands 115 um from its driver,
a BUFx16f repeater, and the model read its latest clock to output 8.5 to 9.3
ps earlier than flat timing at the three corners, over the named ports' 5 ps.
05c3fa9 sizes the grade's own cells from those figures
(``eco/leg_delays_ghz.txt``: lookup_ready 3, release_ready 4, axi_wvalid 1,
axi_bready none) and puts a buffer beside ``axi_bready``'s pin at the tree
stage (``flow/port_buffers.tcl``), as release 1.2's integration ECO did for
``axi_rready``; rel27 builds it. rel26's database has the old cells, and
its views fail the same 6 figures a corner.

Waiting misses and the invalidate
---------------------------------

Two faults of the RTL, the same in releases 1.0 to 1.5, were seen at the
ports of release 2.0 (design review W-24 and W-25). An invalidate waited
while the overflow list held any lookup, so behind 16 misses whose reads
were held an invalidate of an SA that was never looked up stayed busy for as
long as the reads were held. Waiting miss entries were woken by events
anywhere in the cache and went ahead of lookups, so hits of other sets lost
more than half their slots. The fourth patch, ``eco/wake_invalidate.patch``,
wakes a waiting entry only by events of its own set or by write-back room,
and reads the overflow list for the invalidate's SA.

The first form of the patch (6f182e1) counted the whole list at the write,
which still held the invalidate behind the other SA's lookup (busy for 600
cycles in the bench's new ``inv_overflow`` run). The committed form reads the
older elements through the replay memory's idle read cycles and lets the
invalidate's request wait until they are read. The bench's runs on the RTL
before and after the patch, seeds 1 to 16 at 1.000 and 1.111 ns before it
and seeds 1 to 7 at 1.000 ns after it (logs of the bench runs, not kept):

=====================================================  ===================  ===================
case                                                   before the patch     after the patch
=====================================================  ===================  ===================
invalidate of 0x0ABCDE behind 16 held reads            busy 600 to 612      clear 18 to 20
                                                       cycles, a miss       cycles after the
                                                                            write
invalidate of SA X with two lookups in the list        clear 45 to 82       clear 50 to 57
                                                       cycles after the     cycles after the
                                                       last release         last release
hits in 500 cycles, 4 sets waiting for a victim        165 to 223, a miss   500
hits in 500 cycles, 8 sets waiting for a victim        91 to 134, a miss    252 (245 allowed by
                                                                            8 credits)
hits in 500 cycles, 4 sets waiting on draining lines   166 to 236, a miss   500
=====================================================  ===================  ===================

The eight-set form holds 40 of the 48 credits before the hits start (24 held
contexts and 16 waiting misses), so ``PIN_DEPTH`` and not the slots limits
it; the bench requires the share that the credits allow. The 12 sign-off
runs with ``+with_inv_overflow`` and ``+with_hit_slots``, and the two new
runs, pass on the patched RTL at 1.000 and 1.111 ns.

Sign-off's function checks (``make ghz-function``) ran three times. On the
first form, before the new cases existed, they passed (func6). On the
committed form with the new cases (func7) they passed, but a control mutant
survived that drops the mark of a later append of the SA
(``cmd.overflow_append && (p3_op.sa == inv_target)`` stuck at 0). The bench
then got a case that sends a lookup of the SA at every offset of the
``INVALIDATE`` write's wait states; it fails on that mutant at offset 7
(1.000 ns) and 4 (1.111 ns). With it (func8): bench 16 of 16, 100% of lines
and branches over 722 points, mutants 30 of 30 and 19 of 20 in control
logic (the one survivor is the known reset of the drain mark, Tamarack-SAC
testbench, section Mutation testing),
hit latency 5 cycles and 1000 lookups a kcycle.
