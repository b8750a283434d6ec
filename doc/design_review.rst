Tamarack-SAC design review
==========================

The plan was reviewed twice before the RTL was written, first against the
requirements and later on its own. Each review worked concrete cases through
the plan and reported only faults it could show. Every finding below was fixed in the plan or the interface
specification before the RTL was written. After the reviews, the two protocol
models found further cases, and the build has since shown a few weaknesses
of its own. All of them are kept here in one place.

Each row names the testbench run (``+test=NAME``, described in
Tamarack-SAC testbench), the model or the check that covers it. The
bench passes every run on the RTL and on the final netlist in sign-off run
full-base2. The reviews gave each of their findings its severity. For the
later rows, a case is serious where it loses or repeats data, breaks an
order or deadlocks, where a sign-off check fails on it, or where a limit
depends on it, and minor otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A fill's merged key row is written while a replay reads the same
       single-port key memory, so the replay gets the new tag with the old
       key. Installs to sets 2k and 2k+1 of one way back to back lose the
       first key.
     - serious
     - An install takes two slots, the second left empty for the write, and
       nothing reads or installs that row in between.
     - ``order`` (installs to sets 2k and 2k+1 back to back, replay in the
       first cycle after an install), ``model`` T11, ``model/sac_pipeline.m``
   * - DR-2
     - A chosen victim still hits, so a pinned outbound SA gets n+1, its
       line is then overwritten and n+1 is issued again after the refetch.
     - serious
     - A leaving vector, set at victim choice and bypassed like loop 1,
       makes the tag compare miss and bars a second choice.
     - ``victim`` (outbound lookups of the victim's SA in its write-back
       window, numbers continuous across eviction and refetch)
   * - DR-3
     - Compares in P1 against updates in P3 miss the operations in between,
       so one SA gets two miss entries or two pin entries.
     - serious
     - Compares are corrected in P2 and P3 against every update in flight,
       and the miss merge is a third single-cycle loop.
     - ``order`` (one SA at distances 1, 2 and 3, and A, B, A),
       ``model/sac_pipeline.m``
   * - DR-4
     - A seventeenth distinct miss finds no miss entry and no stall, and its
       context is lost.
     - serious
     - An overflow list in the replay memory. While it is not empty, every
       new miss joins it.
     - ``overflow`` (24 distinct misses with a hit after each)
   * - DR-5
     - The throughput figure could not be met with misses completing inside
       the window.
     - minor
     - The window has 16 misses outstanding that do not complete in it, and
       the specification gives each operation's slot cost.
     - ``workload`` (``hit_lookups_per_kcycle`` 1000 in full-base2)
   * - DR-6
     - The first misses after a core reset read from the reset value of
       ``SA_BASE``.
     - serious
     - ``CTRL.ENABLE`` resets to 0 and holds ``lookup_ready`` low, and
       ``rst_fabric_n`` leaves the core registers alone.
     - ``core_reset``, ``reset_min``
   * - DR-7
     - A release of a context that held no reference takes another context's
       reference.
     - serious
     - Every context, whatever its status, holds one reference and one
       credit and is released once.
     - ``errors`` (malformed and fill-error contexts among hits of one SA,
       then an eviction attempt)
   * - DR-8
     - A core reset alone in mid-traffic pairs a stale AW with a new W, and a
       registered ready accepts a transfer in the first reset cycle.
     - serious
     - ``rst_core_n`` is also the AXI link's reset (integration notes,
       section Resets), and every valid and ready output is gated with the
       synchronized reset.
     - ``core_reset`` (reads and writes outstanding, each handshake cycle,
       assertion on valid and ready during reset)
   * - DR-9
     - A miss on a fully pinned set can wait without limit.
     - serious
     - The miss marks the PLRU way draining, and lookups of that SA join a
       miss list instead of pinning it.
     - ``victim`` (four hot SAs in one set, bound on the fifth), ``model``
       T7, ``model/sac_protocol.m``
   * - DR-10
     - The M7 track cap gives less metal than the IR budget assumed.
     - serious
     - Wide M5 straps in parallel with M7. The strap shares are derived in
       the design plan (section Power grid).
     - sign-off ``ir`` fed at the M7 edge pins (VDD 2.61%, VSS 2.35% in
       full-base2, an estimate), ``scripts/check_floorplan.py`` (M7 18.6%,
       M6 11.2%)
   * - DR-11
     - The tag and sequence memories could not both face the channel.
     - serious
     - The tag memory sits under the key memory on the channel side, and the
       sequence memories move to the centre in facing pairs.
     - ``scripts/check_floorplan.py`` (orientations, pin sides)
   * - DR-12
     - The floorplan widths overran the outline.
     - minor
     - Widths recomputed, then derived again from the first synthesis
       (design plan, section Floorplan).
     - ``scripts/check_floorplan.py`` (outline, utilization)
   * - DR-13
     - The AHB-Lite pin count was given as 84. It is 86.
     - minor
     - Table corrected. The north edge carries 124 signal pins.
     - the pin placement's count, ``scripts/check_floorplan.py``,
       ``scripts/check_abstract.py`` (124 north, 1,088 south)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - An SA in a draining way is fetched again while its line still holds a
       newer sequence number, so a number is reused.
     - serious
     - A miss entry of an SA that is still in a draining line waits until
       the line is leaving, and the fill engine holds a read while a
       write-back of the same SA has no response.
     - ``victim``, ``model/sac_protocol.m``
   * - R2-2
     - The receiver forms a different T1 from the sender, because an inbound
       lookup has no sequence number and the direction bit differs between
       the ends.
     - serious
     - T1's direction bit comes from the SA record. An inbound lookup
       carries the received low word, which the cache extends to 64 bits
       from its stored number.
     - ``smoke``, ``random`` (inbound extension against the reference
       model)
   * - R2-3
     - A core reset drops dirty numbers, and the next fill issues old ones
       again.
     - serious
     - Software rule in the specification: before enabling after a core
       reset, re-key every outbound SA or raise its stored number.
     - not testable at the ports. Stated in the interface specification
       (section Reset) and the integration notes (section Software).
   * - R2-4
     - Invalidate had no rule for a fill in flight or a dirty line.
     - serious
     - Software stops the SA's lookups. The block serves waiting lookups,
       waits for references, writes back a dirty number and then drops the
       line.
     - ``invalidate`` (each line state)
   * - R2-5
     - A hit overtakes an older lookup of its SA that waits in the overflow
       list.
     - serious
     - While the overflow list is not empty, every new lookup, hit or miss,
       joins its end.
     - ``overflow``
   * - R2-6
     - A release of a context sent before a core reset takes a reference of
       a new context.
     - serious
     - The crypto engine is reset with ``rst_core_n`` and never returns such
       a release (integration notes, section Resets).
     - ``core_reset`` (the engine model is reset with the core)

Protocol model counterexamples
------------------------------

The two Murphi models (Protocol models, sections Decisions and
Counterexamples) found the cases below, in the order found. CX cases come from
the protocol model and PX cases from the pipeline model. Each fix is a
decision recorded with the models, and the design plan now states it (section
Rules settled by the protocol models). The port-level
test of each is a section of the bench's ``model`` run, and ``make model``
runs both models with every fix in place. ``make model-selftest`` takes four
of the fixes out again and expects the verifier to report the fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CX1
     - A takes invalid way 0 while its read is open. B misses in the same
       set, and "an invalid way first" gives way 0 again.
     - serious
     - An invalid way is a victim only if it is also free (not owned, not
       leaving).
     - ``model`` T1, mutant ``protocol_invalid_way``
   * - CX2
     - A lookup of A waits in the skid buffer when software writes
       ``INVALIDATE`` for A. The invalidate completes, and the lookup then
       fetches A again after A was reported gone.
     - serious
     - The invalidate is retried while the skid buffer, P1 or P2 holds a
       lookup of its SA.
     - ``model`` T2
   * - CX3
     - A ``fill_error`` context allocates A's pin entry with resident clear.
       After the refetch, a replay adds a reference without setting
       resident, and a miss of C evicts A's pinned line.
     - serious
     - Every dispatch from a line sets resident and way in its SA's pin
       entry.
     - ``model`` T3
   * - CX4
     - An invalidate of A completes while A's clean leaving line still holds
       A's tag.
     - none
     - A fault of the model's property, not of the design. The line never
       hits again, and the property now covers lines that hit.
     - ``model`` T5
   * - CX5
     - An invalidate of A misses on A's leaving dirty line and completes
       while A's write-back is still open, so the old write-back can land on
       a rewritten record.
     - serious
     - An invalidate whose tag misses still waits until no write-back of its
       SA is queued or unanswered.
     - ``model`` T4
   * - CX6
     - A's write-back is answered SLVERR and the invalidate completes. The
       next fetch of A reads the old number and sends it again.
     - serious
     - A write-back answered with an error is sent again until it is
       answered OKAY. Its queue slot, the hold on the SA's fill and a busy
       invalidate of the SA all last until then.
     - ``model`` T6, mutant ``protocol_fill_hold``
   * - CX7
     - C's miss marks B's way draining but takes A's way when A is freed.
       B's mark stays and later lookups of B wait for ever.
     - serious
     - The miss that marked a way draining takes exactly that way, once it
       is not pinned, owned or leaving.
     - ``model`` T7
   * - CX8
     - With the first fix of CX7, B's own miss finds B no longer draining,
       takes a victim of its own, and its fill waits for ever for the line
       that still holds B.
     - serious
     - Replaced by the fix of CX7 above.
     - ``model`` T7
   * - CX9
     - With the first form of that fix, C takes its marked way while an
       invalidate owns it.
     - serious
     - "Not owned or leaving" added to the fix of CX7.
     - ``model`` T8
   * - CX10
     - With the first fix of CX6, B's failed write-back holds the only queue
       slot, an invalidate of another dirty SA waits for it, and a second
       invalidate is refused. Nothing can free the slot.
     - serious
     - Replaced by the fix of CX6 above.
     - ``model`` T6
   * - PX1
     - Lookups of A two cycles apart, the first a miss. The second compares
       in P1 while the first allocates in P3, and neither correction sees
       the allocation, so A gets a second miss entry.
     - serious
     - The P1 compares are corrected against the operation in P3 of the
       same cycle, as the P2 compares are.
     - ``model`` T9, mutant ``pipeline_p1_correction``
   * - PX2
     - CX2 inside the pipe: the invalidate is in P3 while a lookup of its SA
       is in P2.
     - serious
     - The fix of CX2.
     - ``model`` T2
   * - PX3
     - The last replay of A frees its entry in P3 while a lookup of A is in
       P2. The lookup joins a free entry and is never answered.
     - serious
     - The corrections also drop a match on an entry that the operation in
       P3 frees.
     - ``model`` T10, mutant ``pipeline_free_correction``

Eight more points were settled with the models although no counterexample
forced them (decisions D9 to D16). They are rules of the design
plan as well, and the ``model`` run's sections ``wait``, ``pins``, ``tree``
and ``queue`` exercise them at the ports.

Review of the output reset change
---------------------------------

Release 1.1 changes the reset structure behind the nine gated outputs
(integration notes, section Resets). The change was reviewed once more
before the patch was written, against the requirements, the plan and the
proposed change, working each reset alone and both together in mid-transfer,
test mode and shift, recovery and removal of the new flops, and the crossing
check. The proposal then was a copy of each domain's last synchronizer stage
beside every output, fed from the domain's first stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RC-1
     - ``ahb_hreadyout`` is 1 in its flop during a fabric reset, so only the
       gate holds it low. A copy of the synchronizer that releases one fabric
       edge before the synchronizer itself raises the output while the slave
       is still in reset, and a transfer held through the reset is answered
       OKAY and dropped.
     - serious
     - ``ahb_hreadyout`` keeps the fabric synchronizer. That synchronizer
       sits beside the output flop, so the ECO merges its test-mode mux and
       the output's AND gate into one OA211 gate, and the RTL of this output
       is unchanged.
     - ``reset_min`` (fabric resets alone, with ``test_mode`` high and with
       the core, each with a transfer held through the release, and the
       release window of ``ahb_hreadyout``), ``scripts/check_timing_model.py``
       (views-int)
   * - RC-2
     - Copies fed from a synchronizer's first stage make that stage feed
       several flops, which the crossing check forbids, and leave the time
       for the metastable node to resolve to a long wire.
     - serious
     - Each core output gets a complete two-flop synchronizer of its own
       (``sac_reset_sync``, kept apart in synthesis), placed beside the
       output flop.
     - sign-off ``crossings`` (int-full)
   * - RC-3
     - Two synchronizers of one reset can release one edge apart. For the
       eight core outputs the flop behind the gate is 0 in the first cycle
       after its own release (``axi_rready`` and ``axi_bready`` rise at the
       earliest one edge later), so an output's own synchronizer releasing
       one edge early or late never changes the output.
     - minor
     - None needed.
     - ``make reset-offset`` (both offsets against the plain run, every
       output in every cycle, run reset-offset-tb11), ``core_reset``
   * - RC-4
     - The change adds flops, clock sinks and long nets to the routed
       database, whose cell-inserting ECO did not route clean (W-9).
     - serious
     - The integration ECO places each cell on free sites without moving a
       placed cell, reroutes only nets whose pins changed or that cross a
       new cell, and holds every other wire as drawn.
     - sign-off ``routing``, ``frozen``, ``drc``, ``antenna`` (int-full)
   * - RC-5
     - The new flops' clear comes from the reset port across the die.
       Recovery is bound by the existing maximum delay from the reset ports;
       removal is not checked, as for the other synchronizers, because the
       first stage's data is a constant 1 and the second stage's is 0 at
       release.
     - minor
     - None.
     - sign-off ``slack`` (maximum delay from ``rst_core_n``)
   * - RC-6
     - Synthesis merges flops of equal data, clock and clear, so the nine
       synchronizers of one reset would collapse into one and the gates
       would be back on the reset tree.
     - minor
     - ``sac_reset_sync`` carries a keep attribute. The resynthesized patched
       RTL has 24 synchronizer flops (8 before).
     - ``make integration-synth``, sign-off ``equiv`` and ``rtl`` (int-full)
   * - RC-7
     - Equivalence checks start from matching states and treat the new
       synchronizers as clones of the old one, so they cannot show the
       release order, nor can a zero-delay bench run.
     - minor
     - A white-box run forces the offsets.
     - ``make reset-offset`` (reset-offset-tb11)
   * - RC-8
     - In test mode the RTL selects the reset port after the second stage.
       The ECO realizes the same output function without a mux: the second
       stage is set asynchronously while ``test_mode`` and the port are
       high, and cleared by the port.
     - minor
     - Equivalence compares functional mode only, so test mode rests on the
       bench.
     - ``model`` (core reset with ``test_mode`` high) on the ECO's netlist
       (sign-off ``gatesim``, int-full), ``reset_min`` (fabric reset with
       ``test_mode`` high)

Review of the 1 GHz grade
-------------------------

Before the first run of release 2.0, the design plan's section Speed grades
and the flow changes were reviewed against the requirements and the plan
alone, for faults across budgets, corners and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - Sign-off holds a port register within 5% of the period of the mean
       arrival, 50 ps at 1 GHz against 55.55 ps. The flow moved registers
       only beyond 45 ps after the tree, and release 1.0's worst register
       came out at 49.0 ps after routing.
     - serious
     - The grade's tree stage moves port registers beyond 38 ps once more
       (``flow/cts_post_ghz.tcl``). The bound is in the plan's table of
       period-derived figures. In ghz4, 5 of 888 registers still ended over
       50 ps at SS (50.3 ps), so from ghz5 a register beyond 34 ps moves, to
       a leaf within 30 um, and a register still earlier than 28 ps after
       that goes behind a buffer of at most 6 registers within 10 um.
     - sign-off ``clocks`` on release 2.0 (ghz4-signoff: 50.3 ps, a miss;
       rel21: 55.6 ps, a miss; rel26: 35.9 ps)
   * - G-2
     - A new implementation loses what releases 1.1 to 1.3 added in ECOs:
       the reset legs' delay cells and the buffer beside ``axi_rready``'s
       pin. Without the cells a leg leads the flop's by up to 75 ps against
       the 20 ps target.
     - serious
     - Release 1.2's delay cells go into the same legs at the end of the
       tree stage, dont_touch (``flow/reset_legs.tcl``). The synchronizers
       are kept apart by the RTL patch. The views check holds the lead and
       the port's model against flat timing. Release 1.2's cells did not
       fit the grade's layout (rel25: lookup_ready's leg up to 73.7 ps and
       release_ready's up to 96.6 ps ahead at SS), so from 05c3fa9 the
       grade sizes its own (``eco/leg_delays_ghz.txt``) and buffers
       ``axi_bready`` beside its pin, 115 um from its driver.
     - ``make views`` on release 2.0 (rel25 and rel26: the timing-model
       check fails, 6 figures a corner, a miss; rel27: 1 figure at SS and
       TT, ``lookup_ready``'s falling leg 32.8 ps ahead, a miss)
   * - G-3
     - The spare set placed before global route covers the cells of that
       moment to 24.65 um, and the repairs after it add cells, so a cell at
       the edge of a group's reach can end over the 25 um bound.
     - serious
     - The grade plans the groups to 23 um on an 18 um lattice, 2 um inside
       the check's bound, and from ghz5 over the free stretches of the rows
       as well (W-23).
     - ``make check-spares`` on release 2.0 (ghz4-signoff: 49.4 um, a miss;
       rel26: 22.68 um)
   * - G-4
     - The constraint files fall back to 1,111 ps without the period
       variable, so release 2.0's SDC views could carry 900 MHz
       constraints without notice.
     - serious
     - The SDC views are written from sessions that set the variable, and
       ``scripts/check_view_period.py`` holds each view's clock and bounds
       to the grade's period in ``make views``.
     - ``make views`` (check fails on release 1.5's views at 1,000 ps)
   * - G-5
     - With the grade's settings on a command line, a goal that reaches the
       900 MHz stages would rebuild them at 1,000 ps on the grade's
       databases.
     - serious
     - ``make signoff`` builds release 2.0 through ``GRADE=ghz``, and
       ``make signoff-release-1.5`` release 1.5 without it. Under
       ``GRADE=ghz`` the 900 MHz goals stop with an error.
     - ``make ghz-stamps`` (release 1.5's stamps unchanged) and the
       grade's goal check in ``flow/ghz.mk``
   * - G-6
     - The stage stamps took the period from the grade's options, while the
       run read it from the environment, so a run at 1,000 ps could carry
       900 MHz stamps.
     - minor
     - Every stage stamp reads ``CORE_PERIOD_PS``, and the stamping stops
       where the environment gives another period.
     - ``flow/stages.py``
   * - G-7
     - Scan shift kept the 1,111 ps crossing bounds.
     - minor
     - ``constraints/shift.sdc`` reads the same period variable.
     - ``scripts/check_view_period.py`` on the shift view
   * - G-8
     - The fixed outline and the 52% starting utilization can disagree.
     - minor
     - The outline wins, since the chip places the block where release 1.5
       sits. The plan gives the starting utilization that it yields.
     - design plan, section Speed grades (52.06% in run ghz1)
   * - G-9
     - The requirements give the SRAM figures at full rate, which is 1 GHz
       for this grade, while sign-off analyses the 900 MHz figures. The
       plan also gave 25.7 mW for SRAMs whose figures add to 25.0 mW.
     - minor
     - The plan gives the SRAM power as sign-off counts it beside the
       specification's sum, and the drop with the figures scaled to 1 GHz,
       marked as an estimate.
     - design plan, section Speed grades
   * - G-10
     - The plan counted 9,461 SLVT cells in release 1.5, fillers and decaps
       included, and so underestimated the leakage of each SLVT cell.
     - minor
     - Release 1.5 has 4,152 SLVT logic cells, 66 nW each at SS on average.
       The plan's leakage and power figures follow from those.
     - design plan, section Speed grades

Weaknesses found since
----------------------

These come from the layout, sign-off and hand-off runs. Each names the run
that shows it, and whether it is fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - W-1
     - Hold missed by 3.9 ps at FF on 12 SRAM inputs of the key memory
       (enable and write data) in full-base2, and by 1.6 ps on one of them
       in rel3-full; setup missed by 10.2 ps at SS on 2 endpoints in
       rel3-full.
     - serious
     - Fixed. SRAM clock pins carry 32 ps of hold uncertainty during the
       global-route repair, and the ECO swaps cells on the missing paths to
       twins of another threshold flavour, which moves no cell and changes
       no wire (60 swaps). Setup +14.4 ps at SS, hold +3.5 ps at FF.
     - sign-off ``slack`` and ``frozen`` (rel4-full), record Timing ECO on
       the routed database (eco-swap-rel3)
   * - W-2
     - 48 pins were over the 320 ps slew limit at SS (worst 376 ps, long
       wires), and ``scan_in[10]`` met its first flop without a buffer
       (full-base2).
     - serious
     - Fixed. Slew repair with a 30% margin, a second slew repair after
       timing repair, and a port buffer on every scan input: 0 pins over,
       worst 276 ps at SS.
     - sign-off ``electrical`` (rel4-full)
   * - W-3
     - Clock-pin slew was 65.5 ps on 4 of 14,032 pins at TT against 60 ps
       (full-base2).
     - serious
     - Fixed. Sinks over 30 um from their leaf's median get a leaf buffer
       of their own: 36.5 ps at TT.
     - sign-off ``clocks`` (rel4-full)
   * - W-4
     - The block holds 72,850 placed cells (71,661 standard cells in base)
       against the 50,000 instances that the requirements estimate.
     - minor
     - None. The estimate left out about 6,700 flops and the cells that the
       flow inserts (design plan, section Size); the corrected planned size
       of 72,000 is held within 5%, and the layout meets its utilization and
       timing targets.
     - ``make size`` (cons-size), sign-off ``size``
   * - W-5
     - Static IR drop meets 3% only with the specified SRAM power. With the
       kit's made-up clock-pin energies it read 6.30%.
     - serious
     - None possible inside the block until the SRAMs' real power is known.
       The figures are marked as estimates.
     - sign-off ``ir`` (full-base2, full-passbr)
   * - W-6
     - The timing model keeps one clock-to-output delay for each arc, the
       longest path. The nine valid and ready outputs, gated with the
       synchronized reset after their flop, change up to 193.6 ps
       (``axi_rready`` at FF; 328.2 ps at SS) earlier than the model says,
       so the chip's hold check against the model is optimistic. Flat
       timing spreads every other output by at most 18.8 ps at FF.
     - serious
     - Partly fixed in release 1.1. Each core output now has its own
       synchronizer beside its flop, and ``ahb_hreadyout``'s mux and gate
       are one cell. The spread fell to 32 to 115 ps at SS and 13 to 55 ps at
       FF (views-int), but the new synchronizer's leg is now the faster one,
       up to 68 ps ahead of the output flop's at SS (legs-h). Release 1.2
       puts BUFx2 delay cells into seven reset legs (``eco/leg_delays.txt``):
       30 to 49 ps at SS, 19 to 36 at TT and 13 to 28 at FF (views-int13),
       each output within 16 ps of its flop leg's own spread. Release 1.3
       restates the target as what the reset structure controls (W-13): at
       each edge and corner, the reset leg's earliest arrival at the output
       at most 20 ps ahead of the output flop leg's earliest arrival. The
       largest lead is 13.7 ps (``release_ready`` falling at SS; views-rel13,
       as views-int16 on the same database). The whole spread, 32.5 to 50.6 ps at
       SS, 20.1 to 36.7 at TT and 13.6 to 28.6 at FF against 47.1, 24.9 and
       18.8 ps among the other outputs, is printed beside them with no
       bound, and the integration notes (section Timing models) give it per
       output and corner for the chip's hold margin.
     - ``scripts/check_timing_model.py`` (views-rel4, views-int, legs-h,
       views-int13, views-int16, views-rel13)
   * - W-7
     - The timing model reads an output net as a lumped load, so on long
       output nets its clock-to-output is early, by up to 11.4 ps on
       ``scan_out[1]`` at FF.
     - minor
     - Fixed in release 1.3 for the one output over its bound. The check
       holds clock to output to 5 ps at the named ports and to 15 ps at the
       others; ``axi_rready``, whose driver stands about 100 um from its pin,
       changed 5.7 to 6.3 ps later than the model said and failed it
       (views-int12, views-int13). Release 1.3 puts a buffer beside that pin
       (``eco/port_buffers.txt``, by default in ``make integration``): 0.2 ps
       at every corner (views-int14, views-rel13), for about 47 ps more clock
       to output at SS. No other output misses its bound at any corner;
       ``scan_out[1]`` reads up to 11.4 ps early against its 15 ps.
     - ``scripts/check_timing_model.py`` (views-rel4, views-int14,
       views-int16, views-rel13)
   * - W-8
     - The ECO's swap session loads the slow and the fast corner at once,
       and reads hold at FF on paths from input ports up to 8.6 ps below
       sign-off (``scan_in[5]`` to ``gen_row[80].leaving_q[3]/SI``: -5.1 ps
       against +3.5 ps). It lists endpoints that sign-off passes and slows
       input buffers that need it less.
     - minor
     - Fixed in release 1.1. The integration ECO's timing sessions load one
       corner and one mode each, with the libraries that sign-off reads and
       a run-time copy of the register libraries in which clock gates with
       a held enable pass the clock, as sign-off times them. They read
       +3.47 ps on that path at FF in both modes, sign-off +3.468 ps. The
       swap step of release 1.0 is kept as it was, so that release still
       builds unchanged.
     - runs eco-swap-rel3, eco-probe-ff, int-swap-ff
   * - W-9
     - The cell-inserting ECO places its cells without moving placed cells
       and holds every untouched net, but its route of the touched nets
       ends with 21 to 54 violations.
     - serious
     - Fixed in release 1.1's integration ECO: two free sites between new
       cells, the orientation of new cells set before their location (27
       cells had sat one row low), nets over new cells routed with them,
       and sites and nets that earlier runs named in violations (hand-made
       hint files until release 1.2; since release 1.3 the run learns them
       from its own reports, W-11). Release 1.0's own step is kept as it
       was.
     - record Integration ECO (int-eco-2 to int-eco-7: 16, 9, 5, 1, then
       0 violations)
   * - W-10
     - The clear and set nets of the new output synchronizers run from one
       buffer to 24 pins about 350 um away and reach 0.80 ns of slew at SS
       against 0.32 ns (int-full). Repeaters from ``repair_design`` on those
       nets stopped the route with DRT-0218, the guides missing their pins
       (int-eco-8).
     - serious
     - Fixed by repeaters, BUFx2 only: the route of int-eco-9 ends clean
       and sign-off's slew check passes (int-j).
     - sign-off ``electrical`` (int-full)
   * - W-12
     - The patch took the AXI4 handshakes inside the fill engine from the
       gated ports, so from the new synchronizers, while the ECO left the
       netlist's handshakes on the domain's reset: ``equiv`` failed on 328
       registers (int-full). With every handshake on the domain's reset it
       failed on 252 read-side registers (int-equiv2), and with the read side
       on the port's gate on 13 miss-table registers (int-equiv3). Release
       1.0's synthesis shares the gates of ``axi_arvalid``, ``axi_rready`` and
       ``axi_awvalid`` with the fill engine's read and event logic, and the
       gate of ``axi_bready`` with the read request's ready, whose flop it
       merged with ``bready_q`` (both are 1 from the first cycle after
       reset). Some loads of one signal sit on such a gate and others do not,
       so rewiring the gate changed the logic inside in a way that no RTL of
       one signal describes. The bench passed throughout, since the two
       resets agree outside a metastable release.
     - serious
     - The ECO leaves a shared gate on the domain's reset and gives its port
       a copy of the gate on the new synchronizer; the patch keeps every
       handshake inside on the domain's reset.
     - sign-off ``equiv`` (int-full, int-equiv2, int-equiv3; the fix in
       int-eco-11, proved in int-full4 and the release build's rel11-int)
   * - W-11
     - The integration ECO routes clean only with sites and nets taken from
       its own earlier runs. Another routed database would need them found
       again, over several runs of 20 to 25 minutes.
     - minor
     - Fixed in release 1.3; the hint files are removed. With the present
       script the route ends clean without them (int-eco-15), but a held net
       that a new cell's site sends back to the router can come out longer:
       ``net13285`` reached 393.7 ps of slew at SS against the 320 ps limit
       (int-nohints-full). The ECO now reads the slew of every net that it
       routed from its own extraction at SS (``flow/integration_slew.tcl``)
       and gives a driver over 288 ps a faster threshold twin; where the
       fastest twin is not enough, a held net sent back by a new cell is
       kept as drawn in a next attempt of the same run, no new cell taking a
       site under it. The sites of new cells and the held nets named in the
       violations that a route and its repair rounds leave go to the next
       attempt in the same way. int-eco-17 needed one attempt: 0 router
       violations, 0 antenna violations, every routed net within 288 ps at
       SS (worst 224.3 ps), and int17-full passed electrical, frozen, slack
       and routing. On forced bad inputs the attempts take up what the one
       before learned but did not converge: with the slew bound lowered to
       200 ps each attempt kept one more held net and the next placement
       sent another back to the router (int-eco-18), and with the route cut
       to four iterations the held nets learned from violations did not
       make it settle (int-eco-19). No site of a new cell has been learned
       from a route of the present script, since no violation it left named
       one.
     - record Integration ECO (int-eco-15, int-eco-17, int17-full,
       int-eco-18, int-eco-19)
   * - W-13
     - The 20 ps bound on the nine outputs' clock-to-output spread lies
       below what one register's path spreads in flat timing at SS and TT.
       Early and late timing read the Liberty's low and high pin
       capacitances and their own slews, so an output flop's path alone
       spreads by up to 47.3 ps at SS, 24.9 at TT and 18.8 at FF among the
       other outputs (median 29.3, 18.4 and 13.2 ps, views-int), and the
       output flop's leg of the nine by 14 to 48 ps at SS (legs-h).
     - minor
     - The target was misstated: it held the output flop leg's own spread,
       which no reset structure removes. Release 1.3 bounds what the reset
       structure controls, the reset leg's lead on the output flop leg's
       earliest arrival, to 20 ps (W-6; largest 13.7 ps, views-rel13), and
       prints the whole spread beside the largest among the other outputs
       with no bound.
     - ``scripts/check_timing_model.py`` (views-int, legs-h, views-rel13)
   * - W-14
     - Sign-off's equiv compares the final netlist with a reference netlist
       register by register. Against a fresh synthesis of the patched RTL
       it left six SEC-DED and tag write-data registers undecided (int-full3,
       and with patience 16, int-equiv-p16): the new synthesis pairs those
       XOR trees differently (``syndrome_q[0]``: 6 of 67 subtrees in common),
       and a SAT proof of two differently paired parity trees does not end.
     - minor
     - The reference is release 1.0's synthesized netlist with the patch's
       change made in it by ``flow/synth_eco.tcl``, written apart from the
       layout ECO (int-equiv-se: equiv passes). rtl still proves the final
       netlist against the patched RTL, with the same nine XOR registers
       resting on its random runs as in release 1.0 (rel4-full, int-full3).
       Release 1.5 meets the same: against a fresh synthesis of its patched
       RTL, seven of these registers stay undecided (fix-dev1-logic, kept
       as the listed miss ``make fix-equiv-fresh``), so its reference is
       release 1.4's with the change synthesized from
       ``eco/inject_double_reference.v`` and spliced in by
       ``eco/reference_fix.py``, and rtl proves the layout against the
       patched RTL.
     - sign-off ``equiv`` and ``rtl`` (int-full3, int-equiv-se, rel11-int,
       fix-dev4)
   * - W-15
     - The spare set's first placement held new sites clear on M2 only at
       the pads of the connected pins' access points. The scan flop's pins
       reach M2, and sign-off found 45 held nets shorted to spare flops' pins
       and 103 routing markers on M2 (spare-full1); the ECO's own router
       reported none, since it checks only what it draws.
     - serious
     - Fixed. A spare cell's own shapes on M2 keep the kit's end-to-end and
       corner spacing from held shapes on M2. A scan flop site clear on M2 is
       rare in the dense logic south of the centre memories, so there the
       flop takes the site with the fewest held nets in its way and those
       nets are routed again (named in the ``[frozen]`` except list); a
       clock net is never routed again.
     - sign-off ``lvs``, ``routing`` and ``frozen``; ``scripts/check_spares.py``
   * - W-16
     - A spare group is to hold its cells at the flavour of the design's
       fast logic (SLVT), since a metal-only fix cannot swap a flavour. No SLVT scan flop or SLVT tie cell stands
       in the design, and the spare route copies each cell's pin access from
       a placed cell of its master and orientation, since the router's own
       pin access on held nets crashes. The router's separate pin-access
       step over the whole database took 10 minutes and gave the new cell no
       access points.
     - minor
     - The flop is the design's own scan flop, SDFHx1 in LVT, like all
       14,005 flops, so that a fix flop times as the flops around it; the
       tie cells, which carry no timing, are LVT too. The gates are SLVT
       (design plan, section Spare cells).
     - ``scripts/check_spares.py`` (masters against ``eco/spare_mix.txt``)
   * - W-17
     - A fix that takes a spare flop joins its clock pin to the nearest leaf
       net. Measured at TT with placement estimates, one flop at a time:
       for the 36 spare flops within 10 um of a ``clk_core`` register-tree
       clock pin, the leaf moves by at most 1.6 ps and the flop arrives at
       most 2.4 ps after it; 17 spare flops stand in gate-clocked logic up to
       75 um from an ungated leaf, where the leaf moves by up to 7.5 ps and
       the flop arrives up to 17.5 ps late.
     - minor
     - None in the layout. A fix in gate-clocked logic takes a gated leaf of
       its own domain or buffers the branch; the fix's own timing run
       settles it (design plan, section Spare cells).
     - ``scripts/spare_leaf_cost.tcl`` (spare-leaf-core, spare-leaf-fabric)
   * - W-18
     - The interface specification asked only that bits A and B of
       ``ERR_INJECT`` differ for a double error, and left open what a
       ``DOUBLE`` write with A equal to B does. Releases 1.0 to 1.4 take it
       and build a mask with one bit set, so the next fill stores a
       single-bit error. Its contexts say ``ok_corrected`` and
       ``ECC_CORRECTED`` counts them, where software asked for an
       uncorrectable key.
     - minor
     - Fixed in release 1.5 (``eco/inject_double.patch``). Such a write, with
       or without ``SINGLE``, is answered ERROR and ignored, and ``ID`` reads
       version 2. The interface specification (section Registers) gives the
       outcome of every ``ERR_INJECT`` write by release, so the behaviour of
       releases 1.0 to 1.4 is now stated as well.
     - ``inject_double`` at version 1 on the RTL and at version 2 on release
       1.5's RTL (tb15-v1, tb15-v2); the same cases at the end of ``errors``
       in release 1.5's bench (``+with_inject_double``, run im-errors, and
       sign-off's bench and gatesim on release 1.5); ``make
       inject-mutants`` in continuous integration (five mutants of the new
       term, all caught in im-cold and im-errors)
   * - W-19
     - The spare set keeps held M2 shapes clear of the scan flop's pins, but
       not of the gates' pins on M1. Held M2 wires may cross a spare gate
       along a pin, and the metal fix's router must then reach the pin
       through the gap that they leave. With ``spare_51_xor2_0`` as
       ``differ_3``, whose Y pin lies under the M2 wire of the clock leaf
       net ``clknet_1_1__leaf_u_tag_array.gen_row[54].row_clk``, one M2
       short stayed after ten iterations (fix-dev3).
     - minor
     - A gate file may name spare cells that no gate takes (``avoid``);
       release 1.5 avoids ``spare_51_xor2_0`` and routes clean (fix-dev4).
       The next fix reads the router's last markers and avoids the spare at
       the marker in the same way (design plan, section Metal-only fixes).
     - the stage's own router check (``flow/metal_fix.tcl``), sign-off
       ``lvs`` and ``routing``
   * - W-20
     - At 1 GHz a clock gate's enable has about 200 ps less than a
       register's input, since the gate takes its clock ahead of its
       registers and the port budgets count from the mean arrival. The
       eight context queue gates, whose enable came from
       ``context_ready``, missed by up to 33.8 ps after the tree (ghz1),
       and the 48 pin-table entry gates, which waited for a 48-input OR
       that synthesis mapped as a chain, by 35.5 ps (ghz2), both on SLVT
       logic in adjacent cells.
     - serious
     - Release 2.0's RTL patch ``eco/gate_enables.patch``: each dispatch
       writes the entry at the context queue's write pointer, pushed or
       not, and loads the pin table's lowest free entry, hit or not. An
       entry written so is outside the queue, or invalid, and is never
       read. Gates with less than 15 ps of enable slack after the tree
       take the SLVT twin (design plan, section Speed grades).
     - the locked testbench, coverage and mutants on the patched RTL
       (ghz4-function); sign-off ``rtl`` and ``equiv`` on release 2.0
       (rel26: 7 of 7, 6 of 6)
   * - W-21
     - The scan reorder walks back from each ``scan_out`` port through
       buffers and inverters and joins the pin it reaches to the chain's new
       tail. It does not stop where a repeater on that walk also drives
       logic, so the join moves that logic to the new tail's output. In
       ghz4 three chains ended behind such repeaters, and the miss table's
       entry-7 gates came to read ``p4_dispatch`` in place of
       ``entry_count[7][2]``: sign-off equiv and rtl found 15 registers
       different and gatesim failed 6 runs (ghz4-signoff). Equivalence
       passed on the placed database and failed on the tree stage's, and
       probes in the tree stage's hook showed the change at the reorder.
       Releases 1.0 to 1.5 pass equiv and gatesim, so their chains met no
       such repeater.
     - serious
     - The 1 GHz grade cuts each scan-out path off the first net with
       another sink before the reorder (``flow/scan_out_cut.tcl``): the
       path's pin moves to a net of its own, where the walk stops. The
       900 MHz chain's stage inputs stay unchanged.
     - sign-off ``equiv`` on ghz5's tree database (equiv-ghz5-cts: 6 of 6);
       sign-off ``equiv``, ``rtl`` and ``gatesim`` on release 2.0 (rel26:
       6 of 6, 7 of 7, 24 of 24)
   * - W-22
     - The functional constraints hold ``test_mode`` at 0, so the flow's
       repairs see no slew on the nets that it feeds, while sign-off holds
       their slew. In ghz4 the output gates of a new placement lay up to
       50 um apart on ``test_mode`` and on one NAND2x1 behind it: 25 pins
       over 320 ps at SS, the worst 447 ps. Release 1.1's integration ECO
       met the same case on its set net.
     - serious
     - The grade repairs the nets behind ``test_mode`` after the tree with
       the case analysis lifted and every other net dont_touch for it
       (``flow/case_slew.tcl``).
     - sign-off ``electrical`` on release 2.0 (rel26: 13 of 13)
   * - W-23
     - The spare planner holds every standard cell of the database with its
       tree within the bound, but the global route's repair adds long-wire
       and hold buffers where no cell stood. In ghz4, 34 cells at the west
       edge ended up to 49.4 um from a whole group (``check_spares.py``).
     - serious
     - The planner counts the free stretches of every row as cells too, one
       point each 2.16 um (``flow/spare_place.tcl``), so a cell placed
       later anywhere in a row has a whole group within the bound.
     - ``make check-spares`` on release 2.0 (rel26: 22.68 um)
   * - W-24
     - An invalidate waited while the overflow list held any lookup, so an
       invalidate of an SA with nothing to wait for stayed busy for as long
       as other SAs' lookups sat in the list: 600 cycles and more behind 16
       held reads, and without end under steady overflow traffic. Releases
       1.0 to 1.5 and release 2.0 before its fourth patch have this RTL.
     - serious
     - The miss table reads the list's elements from the write on for the
       SA and holds the invalidate only while one of the SA, or one not yet
       read, is left (``eco/wake_invalidate.patch``, design plan, section
       Invalidate). Release 1.5 is not changed.
     - bench run ``inv_overflow``, and ``+with_inv_overflow`` in sign-off's
       invalidate run of release 2.0 (fails before the patch, passes after)
   * - W-25
     - A miss entry that waited for a victim or a draining line was woken
       by a pin entry freed, a write response, a miss entry freed or a line
       released anywhere in the cache, and an entry that started to wait
       within four cycles of such an event was armed at once. With hits of
       other sets releasing every few cycles, the waiting entries retried
       in nearly every cycle, ahead of lookups: 165 to 236 hits in 500
       cycles with four such misses. Releases 1.0 to 1.5 have this RTL.
     - serious
     - A waiting entry is woken only by an event in its own set (a pin
       entry freed, a line released, left or installed) or by write-back
       room when a full queue held it (``eco/wake_invalidate.patch``,
       design plan, section Miss handling). Release 1.5 is not changed.
     - bench run ``hit_slots``, and ``+with_hit_slots`` in sign-off's victim
       run of release 2.0 (fails before the patch, passes after)
   * - W-26
     - The timing ECO's swap session loaded the slow and the fast corner
       together and read the constraints before the parasitics, so the
       register that the port delays count from was picked with no wire
       load. At the fast corner it read hold on ``scan_in[7]``'s path at
       +11.6 ps where sign-off read +3.7 ps, and left the path under the
       6 ps reserve (rel24, rel25).
     - serious
     - The grade's swap ECO (``flow/eco_swap_ghz.tcl``) reads the
       parasitics first, reads an input-port path less the reference
       register's distance from each corner's mean, and may swap a hold
       miss's own register. The 900 MHz grade's ECO stays as release 1.5
       ran it.
     - sign-off ``goals`` on release 2.0 (rel26: hold +6.7 ps at FF)
   * - W-27
     - The 1 GHz grade's tree procedures were added to
       ``flow/clock_tree.tcl`` (822cea6 to 0ecc40c), which the 900 MHz
       grade's tree stage also reads, so the stamps of release 1.5's tree,
       global route, route and finishing stages changed and ``make
       ghz-stamps`` failed; the release builds stopped at an earlier own
       check and did not show it.
     - serious
     - ``flow/clock_tree.tcl`` is release 1.5's again; the grade's
       procedures are in ``flow/clock_tree_ghz.tcl`` (c15a856).
     - ``make ghz-stamps`` (passes at c15a856; fails at 82a1a9b on 4 of 12
       stamps)
