Tamarack-SAC design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below is a case that was worked through the plan and failed. Every finding
was fixed in the plan or the specification, and each names the testbench run
(``+test=NAME`` of ``tb/tamarack_sac_tb.sv``), model or flow check that covers
it. Runs are described in ``tb/README.rst``.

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
       first cycle after an install); ``model/sac_pipeline.m``
   * - DR-2
     - A chosen victim still hits, so a pinned outbound SA gets n+1, its
       line is then overwritten and n+1 is issued again after refetch.
     - serious
     - A leaving vector, set at victim choice and bypassed like loop 1,
       makes the tag compare miss and bars a second choice.
     - ``victim`` (outbound lookups of the victim's SA in its write-back
       window, sequence continuity across eviction and refetch)
   * - DR-3
     - Compares in P1 against updates in P3 miss the operations in between,
       so one SA gets two miss entries or two pin entries.
     - serious
     - Compares are corrected in P2 and P3 against every update in flight;
       the miss merge is a third single-cycle loop.
     - ``order`` (same-SA patterns at distances 1, 2 and 3);
       ``model/sac_pipeline.m``
   * - DR-4
     - A seventeenth distinct miss finds no miss entry and no stall, and its
       context is lost.
     - serious
     - An overflow list in the replay memory; while it is not empty every
       new miss joins it.
     - ``overflow`` (20 distinct misses back to back with hits between)
   * - DR-5
     - The throughput figure could not be met with misses completing in the
       window.
     - minor
     - The window has 16 misses outstanding that do not complete in it; the
       specification gives each operation's slot cost.
     - ``workload`` (``hit_lookups_per_kcycle``)
   * - DR-6
     - The first misses after a core reset read from the reset value of
       ``SA_BASE``.
     - serious
     - ``CTRL.ENABLE`` resets to 0 and holds ``lookup_ready`` low; core
       registers are not touched by ``rst_fabric_n``.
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
     - ``rst_core_n`` is the AXI link's reset (integration notes); every
       valid and ready output is gated with the synchronized reset.
     - ``core_reset`` (reads and writes outstanding, each handshake cycle,
       assertion on valid and ready during reset)
   * - DR-9
     - A miss on a fully pinned set can wait without limit.
     - serious
     - The miss marks the PLRU way draining; lookups of that SA join a miss
       list instead of pinning it.
     - ``victim`` (four hot SAs in one set, bound on the fifth SA);
       ``model/sac_protocol.m``
   * - DR-10
     - The M7 track cap gives less metal than the IR budget assumed.
     - serious
     - Wide M5 straps in parallel with M7; the strap shares are derived in
       the plan.
     - sign-off ``ir`` fed at the M7 edge pins; strap-share check of the
       flow
   * - DR-11
     - Tag and sequence memories could not both face the channel.
     - serious
     - The tag memory sits under the key memory on the channel side; the
       sequence memories move to the centre in facing pairs.
     - ``scripts/check_floorplan.py`` (orientations, pin sides)
   * - DR-12
     - The floorplan widths overran the outline.
     - minor
     - Widths recomputed from the first synthesis.
     - ``scripts/check_floorplan.py`` (outline, utilization)
   * - DR-13
     - The AHB-Lite pin count was 84, not 86.
     - minor
     - Table corrected; the north edge carries 124 signal pins.
     - pin placement script's count, ``scripts/check_floorplan.py``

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
     - ``victim``; ``model/sac_protocol.m``
   * - R2-2
     - The receiver forms a different T1 from the sender, because an inbound
       lookup has no sequence number and the direction bit differs between
       the ends.
     - serious
     - T1's direction bit comes from the SA record; an inbound lookup
       carries the received low word, which the cache extends to 64 bits
       from its stored number.
     - ``smoke``, ``random`` (inbound extension against the reference
       model)
   * - R2-3
     - A core reset drops dirty numbers, and the next fill reissues old
       ones.
     - serious
     - Software rule in the specification: before enabling after a core
       reset, re-key every outbound SA or raise its stored number.
     - not testable at the ports; stated in the integration notes
   * - R2-4
     - Invalidate had no rule for a fill in flight or a dirty line.
     - serious
     - Software stops the SA's lookups; the block serves waiting lookups,
       waits for references, writes back a dirty number and then drops the
       line.
     - ``invalidate`` (each line state)
   * - R2-5
     - A hit overtakes an older lookup of its SA that waits in the overflow
       list.
     - serious
     - While the overflow list is not empty every new lookup, hit or miss,
       joins its end.
     - ``overflow``
   * - R2-6
     - A release of a context sent before a core reset takes a reference of
       a new context.
     - serious
     - The crypto engine is reset with ``rst_core_n`` and never returns such
       a release (integration notes).
     - ``core_reset`` (the engine model is reset with the core)
