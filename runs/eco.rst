Timing ECO on the routed database
=================================

``flow/eco.tcl`` repairs the last timing misses on the routed and filled
database and routes what the repair touched. The runs below decided its
present form. All ran on 4 threads (eco-2 to eco-5, on the database of
passbr) or 8 threads (eco-base, on the database of base).

Parasitics
----------

Run eco-1 (previous record, ``signoff_passbr.rst``) timed the database on our
own extraction and read hold -47.9 ps on scan inputs, where the whole sign-off
run full-passbr read -4.0 ps. Sign-off extracts with its own via resistances
and times one corner a session, so the ECO now reads the SPEF that sign-off
writes: ``make eco`` runs ``signoff run --only parasitics`` on the routed
result first and hands its ``SS.spef`` and ``FF.spef`` to the script. With
them the ECO's own report matched sign-off's figures of full-passbr exactly:

::

    ECO before, worst over the corners
    worst slack max -11.4
    worst slack min -4.0
    tns max -72.7
    tns min -10.0

The resizer and the global route
--------------------------------

The resizer builds the wire trees of the nets that it changes from the global
route. Read afresh, a routed database gives it none it can use:

=======  ==============================================  =====================================================
run      the ECO read the database, then                 result
=======  ==============================================  =====================================================
eco-2    ``global_route -start_incremental``             RSZ-0074 on ``net11339``: route to 1 of 33 pins; the
                                                         guides in the database date from before the last
                                                         placement repair at global route
eco-3    cleared every guide; ``global_route`` routes    the global router skips every net that has a wire,
         nothing, since every net has wires              so it routed none; the resizer then crashed in
                                                         ``GlobalRouter::getPinGridPositions``
eco-4    as eco-3, repair limited to sizing and Vt       crash in ``GlobalRouter::addDirtyNet`` on the first
         swaps                                           Vt swap
eco-5    every signal wire detached (``dbWire``),        global route of all 73,326 nets; wires attached again;
         ``global_route``, wires attached again           repair ran (below)
=======  ==============================================  =====================================================

On eco-5 the repair made one Vt swap and inserted 15 hold buffers:

=================  ==============  ===========
on sign-off SPEF   before          after
=================  ==============  ===========
setup, worst       -11.4 ps        +12.2 ps
hold, worst        -4.0 ps         +10.1 ps
=================  ==============  ===========

Routing the touched nets
------------------------

The detailed router routes every net that has guides. The first ECO (eco-1)
left the guides of all nets in place and re-routed every net (2,062,969
violations at 60% of the first iteration). Now every guide is cleared and
only the 265 touched nets of eco-5 got new ones; track assignment then had
1,809 wires in place of 594,593. But the router stopped each time on a pin of
an untouched net that it had ripped up next to the new wires and had no
access point for:

::

    [ERROR DRT-1231] Pin u_context_out.gen_entry\[2\].entry_q\[271\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_miss_table.overflow_word\[49\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_ahb_regs.u_counters.gen_counter\[9\].value\[4\]$_SDFF_PP0_/SI does not have access point

Each round destroyed that pin's net and routed it afresh with the rest, and
each took 12 minutes, mostly pin access. Every round met a new such pin, so
eco-5 was stopped after the third. The script now tries the touched nets
once, and after the first DRT-1231 destroys every signal wire and routes the
whole design again on fresh guides; the placement and the repaired netlist
stay as they are.

Routing the whole design again
------------------------------

On base (eco-base) the repair on sign-off's SPEF took setup from +8.7 ps and
hold from -5.1 ps (worst over the slow and fast corners, as the ECO reads
them) with five hold buffers and one resized cell; the touched nets were 629,
since the detailed placement moved 316 cells. The first detailed route
stopped on two pins at once:

::

    [ERROR DRT-1231] Pin u_fill_engine.gen_slot\[7\].slot_sa\[8\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_context_out.gen_entry\[6\].entry_q\[273\]$_DFF_P_/D does not have access point

The script of that run then destroyed every signal wire and routed the
design again on a fresh global route: clean after 11 iterations, 73 minutes
for the whole ECO with its finishing. The whole sign-off run on it
(full-base) found setup at SS 187 ps short, where the routed database before
the ECO had met setup at every corner (pre-eco-base). The worst path went
through two nets that the new route had made far longer than the first:

==========  ================================  ============  =============
net         between                           base (um)     after (um)
==========  ================================  ============  =============
net13204    place13204/Y to place13203/A      649           1,444
net13134    to _064947_/B                     473           2,367
==========  ================================  ============  =============

The first route followed guides that the repair at global route had timed
and buffered; the second followed a global route that no repair had seen.
150 pins went over the slew limit at SS (48 before). So the ECO no longer
routes the whole design: it reroutes the nets of pins without access for up
to four rounds, and if that does not settle, it fails and ``make eco`` goes
on with the routed database unchanged, saying so in ``eco_failed.txt``.

Rounds on base
--------------

Run eco2-base ran that script on base: the same repair (five hold buffers,
one resized cell, 629 touched nets), then four rounds of the detailed route.
The first three stopped on pins without access, a new one each time
(``slot_sa[8]/SE`` and ``entry_q[273]/D``, then ``entry_sa[22]/SE``, then
``write_word_q[23]/SE``), 6 to 8 minutes a round on 8 threads. The fourth
passed the first iteration, but then settled instead of converging:

::

    [INFO DRT-0199]   Number of violations = 4555.
    [INFO DRT-0199]   Number of violations = 3422.
    [INFO DRT-0199]   Number of violations = 3399.
    [INFO DRT-0199]   Number of violations = 3361.
    [INFO DRT-0199]   Number of violations = 3356.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      401   1826      0     34      0      4      0      2      0      0
    Short                0     92      9    320      2     39      6    116      0      4

Most are metal spacing on M2 (1,826) and M1 (401); where they lie was not
read. A likely cause, not checked, is that the untouched nets keep wires that
the router cannot move, since they have no guides. The run was stopped in its
fifth iteration; ``make eco`` then went on
with the routed database of base unchanged (``eco_failed.txt``), and the
whole sign-off run full-base2 judged that. The script now limits the route to
ten iterations and fails if any violation is left, so that an ECO never
hands on a database with routing violations.

What is open: the ECO's repair is right on sign-off's parasitics, but no way
of routing its edits has worked on this design yet. The next things to try
are to keep the detailed placement from moving the 316 unchanged cells (the
placement status was LOCKED, yet they moved), which would leave far fewer
touched nets next to existing wires, and to give the nets around each edit
guides too, so that the router may move them.
