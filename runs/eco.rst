Timing ECO on the routed database
=================================

``make eco`` fixes the last timing misses of the routed and filled database
into the variant ``NAME-eco`` in two steps. ``flow/eco_swap.tcl`` first swaps
cells on the missing paths to their twins of another threshold flavour, which
moves no cell and changes no wire. Endpoints still under zero after that are
listed in ``eco_misses.txt``, and only with ``ECO_INSERT=1`` does
``flow/eco.tcl`` then repair them with new cells on filler sites and route the
nets it touched (sections below from How it runs on). That second step does
not yet route its edits clean, so it runs only on request.

Threshold-flavour swaps
-----------------------

ASAP7 draws each cell in three threshold flavours, SL, L and R (fastest to
slowest), with the same outline and pin shapes; they differ in the implant
layers only. ``flow/eco_swap.tcl`` reads the routed database, sign-off's
functional constraints (``constraints/func.sdc``) and sign-off's SPEF of the
slow and fast corners (run eco-spef-base of the same ``make eco``), and then:

* takes the worst setup endpoint under the setup margin (4 ps), tries each
  combinational cell of its worst path at its next faster twin, keeps the swap
  that gains that endpoint most, and keeps it only if the hold shortfall under
  the hold margin (summed over all endpoints) does not grow;
* does the same for hold endpoints under the hold margin (4 ps) with the next
  slower twin, registers of the path included, keeping a swap only if the
  setup shortfall does not grow;
* sets aside an endpoint that no swap helps, and stops after
  ``ECO_MAX_SWAPS`` (60) swaps;
* uses a twin only where the kit has it with the same width, height and pin
  shapes (compared shape by shape from the LEF), and writes the swaps to
  ``eco_swaps.txt``.

Sign-off's frozen check compares the result with the routed database that it
started from (``[frozen]`` in ``signoff/tamarack_sac.toml``): ports, logic,
placement, clock tree, pins, pin order, outline and the wires on every layer
from M1 to M7.

Result on rel3 (runs eco-swap-rel3 and eco-swap-check)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` of commit af9bb79's ECO files on the routed database of the
release build rel3 (CPUs 0 to 7, 8 threads) took 14 minutes: 4 for
sign-off's extraction, about 6 for the swaps and 4 for the finishing stage and
GDS. The session read setup -10.1 ps and hold -5.1 ps before the swaps (TNS
-10.6 and -17.0 ps), and setup +14.4 ps and hold -5.1 ps after them (TNS 0 and
-11.7 ps). Of its 60 swaps:

==================================  =====  ======================================================
swap                                cells  what it fixed
==================================  =====  ======================================================
AND5x1 R to L                       1      ``_068328_``: setup of ``u_pipeline.wb_req_seq[45]``, -10.1 to +21.9 ps
BUFx6f L to SL                      1      ``place13612``: setup of key way 2 ``wd_in[29]``, -0.4 to +16.2 ps
SDFHx1 L to R                       5      ``install_key_q[98]``: hold of key way 1 ``wd_in[98]``, -1.6 to +5.9 ps; ``install_key_q[13]`` and ``fill_data[217]``, ``[219]``, ``[223]``
BUFx6f L to R                       1      ``wire18046``: hold of ``ev_wb_done``, -1.3 to +2.2 ps
BUFx2 L to R                        52     input buffers of AXI, lookup and release ports (into ``fill_data`` 29, ``lookup_q`` 8, ``release_q_sa`` 8, other fill-engine registers 7), hold from -1.9 to +4 ps raised by about 2 ps each
==================================  =====  ======================================================

Sign-off then judged the swapped database with ``--only
frozen,slack,electrical,clocks`` (run eco-swap-check, 6 jobs on CPUs 8 to
14, 15 minutes): frozen passes (20 of 20 items), electrical (13 of 13) and
clocks (16 of 16) pass, and slack passes every timing item; its one failing
item was the pending row of the misses that the swaps had fixed, which
sign-off asks to remove, and which was removed (commit 0fbc8f4).

==============  ===========  ============  ===========  ============
corner          func setup   func hold     shift setup  shift hold
==============  ===========  ============  ===========  ============
SS              +14.4 ps     +13.6 ps      +759.6 ps    +13.6 ps
TT              +174.7 ps    +8.1 ps       +871.6 ps    +8.1 ps
FF              +253.1 ps    +3.5 ps       +934.2 ps    +3.5 ps
==============  ===========  ============  ===========  ============

The worst hold at FF is now ``scan_in[5]`` to
``u_tag_array.gen_row[80].leaving_q[3]/SI``, +3.5 ps.

Weaknesses of the swap step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The session loads both corners at once. On paths from input ports it read
  hold at FF up to 8.6 ps below sign-off:
  ``scan_in[5]`` to ``gen_row[80].leaving_q[3]/SI`` -5.1 ps against sign-off's
  +3.5 ps. On register-to-register paths the two agreed to 0.1 ps
  (``install_key_q[98]``: -1.65 ps in both). So eco-swap-rel3 listed three
  scan-input endpoints in ``eco_misses.txt`` that sign-off passes, and 52 of
  its swaps slowed input buffers, some of whose hold sign-off reads above the
  margin already. With the fast corner alone loaded (run eco-probe-ff, the
  same database, constraints and SPEF) the same path read +1.5 ps, and the
  worst hold was the key path's -1.65 ps, so loading both corners cost the
  port paths 6.6 ps. The port budgets count from the mean clock arrival,
  which the constraints take in the session, and that is the likely cause;
  it was not traced, nor were the last 2 ps against sign-off. A swap session
  per corner would remove the difference; it was not written.
* The swap step judges mode func only. Shift mode shares the hold paths and
  has over 750 ps of setup slack, and sign-off judged both modes after the
  swaps (above), but the session itself does not.
* The swap step has no self-test of its own: it writes the swaps and the
  misses it leaves, and the frozen and slack checks of sign-off are its
  judges.
* A setup miss on a path of R cells that are all at their fastest twin, or a
  hold miss on a path whose cells are all R (the scan-input buffers), cannot
  be fixed by swaps. The cell-inserting step below is meant for those.

Cell insertion: how it runs
---------------------------

The script first takes a digest of every routed signal net: the length and
CRC-32 of its raw wire data (opcodes and operands, so every segment, via and
patch). The guides stored in the routed database date from before the last
repair at global route, and the resizer builds the trees of the nets that it
changes from them, so every signal wire is set aside, a fresh global route is
made, and the wires are attached again. The timing is then read on
sign-off's SPEF of the slow and fast corners, and ``repair_timing`` fixes
setup and then hold, with the flow's don't-use list and a hold margin of its
own.

New and resized cells go to the nearest run of filler or free sites that
they fit, and no placed cell moves. Three rules narrow the choice of sites:

* Sites under signal wires on M1 or M2, or under vias from those layers, are
  left alone, since a cell there shorts its pins to a wire that the route
  keeps (M1 wires keep one site of spacing).
* The router takes its access points from the database (below), so a new
  cell goes only where a placed cell of the same master and orientation has
  the same offset to the tracks, 108 nm in x and 540 nm in y. The new cell
  takes that cell's access pattern index and preferred access points. On
  base this key gave one index for each of its 547 values over all placed
  cells.
* A new cell keeps one free site on either side. Its access points were
  chosen for a cell with other neighbours, and abutted to a placed cell
  (hold18145 next to place12578 in base-eco-7) their pins came within
  4 nm on M1.

The touched nets are the new nets, the nets whose pins changed and the nets
of edited cells. Around them, signal nets with wires on M1, M2 or M3 within
1.08 um (four rows) of a standard cell of a touched net are routed again as
well. Clock nets come in only within 1.08 um of a new cell, and macros are
left out of the search. All of these lose their wires and get their guides
from ``global_route -end_incremental``, and every other net loses its
guides. Every filler and decap is removed for the route, as in the flow,
where they are placed after routing, and ``filler_placement`` fills the
rows again at the end. For the route, every untouched net is held as a
special net. Its wire is set aside and its shapes stand in as special
wires, which the router never moves or rewrites. ``detailed_route -no_pin_access`` then routes the touched nets,
for at most ``ECO_ROUTE_ITERATIONS`` iterations. The held nets get their own
wires back, and the script fails if a routing violation is left, if a touched
net has no wire, if any untouched net's digest differs, or if
``check_antennas`` finds a violation. ``make eco`` then hands on the routed
database unchanged, with ``eco_failed.txt``.

========================  ========  ===============================================================================
setting (``flow.mk``)     value     use
========================  ========  ===============================================================================
``ECO_HOLD_MARGIN``       4 ps      hold margin of the repair; the flow's 10 ps buffered 320 endpoints (base-eco-1)
``ECO_ROUTE_ITERATIONS``  5         the route settled after its fourth iteration (base-eco-3 to base-eco-7)
``ECO_SELFTEST_NET``      net13204  the net that ``make eco-selftest`` shifts
========================  ========  ===============================================================================

Result on base
--------------

The ECO does not yet route its edits clean on base, so no ECO result has
been through sign-off, and the release build goes on with the routed database
of base unchanged (``eco_failed.txt``). What it reaches, on the database of
base, with the rules of base-eco-6 and 7 and with the present script
(base-eco-9):

=====================================  ===========================  ===========================
step                                   base-eco-7                   base-eco-9
=====================================  ===========================  ===========================
timing before, as the ECO reads it     setup +8.7 ps, hold -5.1     the same
                                       ps, hold TNS -35.2 ps
                                       (worst over SS and FF in
                                       one session; sign-off reads
                                       -3.9 ps at FF)
repair                                 97 BUFx2_ASAP7_75t_R hold    the same
                                       buffers on 92 endpoints,
                                       nothing resized or removed
timing after the repair                setup +8.7 ps, hold +4.1     the same
                                       ps, TNS 0
placement, distance from where the     median 1.8 um, at most       median 2.4 um, at most
repair put the cells                   8.7 um                       15.8 um (one free site
                                                                    on either side)
touched nets                           187 of the edits, 540 over   187 of the edits, 4,917
                                       their cells, 727 in all      near their cells (151 clock
                                                                    nets), 5,104 in all
held nets                              72,919                       68,542
fillers and decaps                     kept                         108,899 removed for the
                                                                    route
router violations per iteration        1,518, 265, 199, 50, 25,     10,274, 2,484, 1,866, 242,
                                       23, 23, 21, 21, 21, 21       104, 94, 70, 69, 69, 43,
                                                                    43, 41, 41, 41, 41, 40, 94,
                                                                    75, 56, 54
left                                   21: 12 shorts (M1 3, M2 9),  54: 21 corner spacing, 16
                                       7 corner spacing, 2 metal    end of line, 6 metal
                                       spacing on M1; 2 against     spacing, 11 shorts (M2 43,
                                       fillers, 2 against clock     M1 10, M3 1); 6 against
                                       nets, 2 at hold18145         clock nets, 5 against pins
                                                                    of placed flops, none
                                                                    against fillers
run time                               24 min with 10 iterations    67 min with 20 iterations
peak memory                            14.3 GB                      29.8 GB
untouched-net check                    not reached                  68,542 untouched nets
                                                                    compared, none changed
=====================================  ===========================  ===========================

The sign-off figures before the ECO are those of the whole run full-base2:

==============  ============  ============  ==========
corner          setup WNS     hold WNS      after ECO
==============  ============  ============  ==========
SS              +8.7 ps       +15.5 ps      not run
TT              +180.3 ps     +6.4 ps       not run
FF              +261.5 ps     -3.9 ps       not run
==============  ============  ============  ==========

The check with sign-off itself (``--only slack,routing,clocks,electrical``
on the ECO's variant) was not run, because no run produced a routed
database.

Self-test of the untouched-net check
------------------------------------

``make eco-selftest FLOW_VARIANT=base`` copies the filled database of base
into the variant ``ecotest-base``, takes the digests, shifts every segment
and via of net13204 up by one M2 pitch (36 nm), compares again and stops.
The target passes only if the script fails and names exactly that net:

::

    ECO: 73549 routed signal nets recorded (0 min)
    Error: eco.tcl, 168 ECO: 1 untouched nets changed: net13204
    eco-selftest: passed, the check stopped on net13204

The other 73,548 nets compared equal after their digests were taken again,
so the digest is stable. The check was seen to fail on this bad input only;
on the real runs the held wires are never handed to the router, so it
guards the script's own bookkeeping more than the router.

On the way
----------

``base-eco-1`` ran the repair with the flow's hold margin of 10 ps. The
resizer inserted 320 HB4xp67 delay cells (its RSZ-0032 line said 8), 636
nets were touched, and the route stopped at once with DRT-1231 on two scan
flops, ``u_fill_engine.gen_slot[7].slot_sa[8]`` (SE) and
``u_context_out.gen_entry[6].entry_q[273]`` (D). The HB cells came in
because the script did not apply ``DONT_USE_CELLS``; it does now. The same
count mismatch explains the earlier record of eco2-base: its "five hold
buffers" were the RSZ-0032 line, and the 316 cells that the detailed
placement moved were the inserted cells being legalized, so LOCKED did hold
the placed cells.

The router's own pin access on a database with held nets crashed in
``dbITerm::setAccessPoint`` when it wrote the access points back (a session
on a copy of base). ``pin_access`` run before holding the nets avoided the
crash but took 8 minutes, and ``base-eco-2`` (hold margin 4 ps, 97 cells,
187 touched nets) stopped on the same two flops, also after a fresh global
route of the touched nets. A session on a copy of base that destroyed only
the wires of those flops' nets and routed them on the access points stored
by the first route finished with 0 violations. So the ECO keeps the stored
access points and gives new cells those of a matching placed cell.

``base-eco-3`` (don't-use list applied, 97 BUFx2 cells, stored access
points) routed without DRT-1231, but settled at 68 violations, shorts on M1,
V1 and M2 where new cells sat under held wires. ``base-eco-4`` kept those
sites free and settled at 41, at the pins of placed cells of touched nets.
``base-eco-5`` released the held nets that the violation report named (12,
some of them clock nets) and routed again, but a second ``detailed_route``
in one session stops with DRT-0053 (``updateGCWorker cannot find frNet``).
So the nets over the cells of touched nets are now routed with them from the
start (base-eco-6).

The 21 violations that base-eco-7 left were read from its report
(``5_4_eco_drc.rpt``). They lie in two clusters of hold buffers, near the
key memories at x 33 to 45 um and y 33 to 56 um, and at x 173 to 185 um
next to the bottom edge, with a few at single sinks. Two were against
decap fillers (their M1 shapes), two against held clock nets, two were M1
spacing between hold18145 and the placed cell place12578 that it abutted,
one against the pin of a placed flop, and the rest between a routed net and
a held net next to the cells or between two routed nets. So base-eco-8
removed every filler for the route, kept one site free on either side of
each new cell, and routed again every signal net with M1 to M3 wires within
1.08 um of a cell of a touched net, clock nets included. The search also
took the windows of the key memories, whose nets the edits touched, and
gave 4,982 nets, 216 of them clock nets. That run was stopped at the start
of the route. ``base-eco-9`` leaves the macros out of the search and takes
clock nets only near the new cells (4,917 nets, 151 clock nets). Its first
iteration had 10,274 violations, and from the ninth it stayed between 43
and 40, then rose to 94 in the sixteenth and ended at 54 after the
twentieth. Routing more nets again made the route harder, not easier, so it
ended above base-eco-7. Its stubborn-tile iterations took up to 8 min
each and raised the memory to 29.8 GB.

==========  ========  =======  ======================================  =======
run         cells     touched  router violations per iteration         end
==========  ========  =======  ======================================  =======
base-eco-1  320 HB4   636      DRT-1231 in iteration 0                 failed
base-eco-2  97 HB4    187      DRT-1231 in iteration 0, twice          failed
base-eco-3  97 BUFx2  187      267, 121, 138, 87, 68, 68               stopped
base-eco-4  97 BUFx2  187      229, 92, 70, 41, 41                     stopped
base-eco-5  97 BUFx2  187      229, 92, 70, 41, 41, 32, then DRT-0053  failed
base-eco-6  97 BUFx2  727      1518, 265, 199, 50, 25, 23              failed
base-eco-7  97 BUFx2  727      as base-eco-6, then 23, 21, 21, 21, 21  failed
base-eco-8  97 BUFx2  5,169    not reached                             stopped
base-eco-9  97 BUFx2  5,104    10274, 2484, 1866, 242, 104, 94, 70,    failed
                               69, 69, 43, 43, 41, 41, 41, 41, 40,
                               94, 75, 56, 54
==========  ========  =======  ======================================  =======

Earlier record
--------------

The ECO reads sign-off's SPEF since run eco-1 timed the database of passbr
on its own extraction and read hold -47.9 ps where sign-off read -4.0 ps.
Runs eco-2 to eco-5 (passbr) found that the resizer needs the fresh global
route: with the stored guides it stopped with RSZ-0074, and with none it
crashed in ``GlobalRouter::getPinGridPositions`` or ``addDirtyNet``. Routing
the whole design again after the repair (eco-base) was clean, but the whole
sign-off run on it (full-base) found setup at SS 187 ps short, because long
nets followed a global route that no repair had seen (net13134 grew from
473 to 2,367 um). Routing only the touched nets while the others kept
regular wires (eco2-base) met DRT-1231 in three rounds and then settled at
3,356 violations, mostly M2 spacing, since the router ripped up neighbouring
wires that it could not route again. The detailed router rewrites every
signal net that it reads, which is why the untouched nets are now held as
special nets.

Open items
----------

* The route of the touched nets stops at 21 violations (base-eco-7) or 41
  (base-eco-9). The next run to make keeps the fillers out and the free
  site on either side of each new cell, which base-eco-9 brought in, but
  goes back to the narrow set of base-eco-7 (nets with M1 or M2 wires over
  the cells of touched nets) and adds only the clock nets within 1.08 um
  of a new cell. That run was not made. The 41 of base-eco-9 were
  sorted by type, layer and object only: 14 of them lie in the cluster at
  x 160 to 180 um near the bottom edge, and the database was not written,
  so which of their nets were held was not read.
* ``ECO_ROUTE_ITERATIONS`` stays at 5. Base-eco-7 settled after its
  seventh iteration and base-eco-9 after its eleventh, and neither was
  clean, so no value is proven yet. The runs above were made with 10 and
  20 on the make line.
* A second ``detailed_route`` in one session is not a way out, since it
  stops with DRT-0053.
* The access-pattern key (108 nm in x, 540 nm in y) comes from the data of
  base, where it gave no conflict among the placed cells, and not from the
  router's source. A new cell with no matching placed cell near its spot
  goes further away, and a master with none at all stops the ECO.
* After the route the script reports slack on our own extraction, which
  read hold 44 ps worse than sign-off on passbr. Sign-off's slack check is
  the judge.
* The ECO session loads both corners at once and reads hold at -5.1 ps where
  sign-off, one corner at a time, reads -3.9 ps, so it buffers a little more
  than needed.
* The untouched-net check compares raw wire data. It ran once on a real
  route (base-eco-9, 68,542 nets, none changed), and its failure was seen
  on the self-test only. The self-test was not run again after the
  changes of base-eco-8 and 9, which lie after its exit point.
