Tamarack-SAC design plan
========================

Tamarack-SAC is the security-association context cache between the packet
classifier and one inline crypto cluster. It answers every lookup with a
288-bit context (key, sequence number, salt, direction, policy) so the engine
can start its AES counter-mode keystream at once. It is one flat block in
ASAP7 on a metal stack cut to M1-M7, at 900 MHz on the core clock, with
13 SRAM macros. The ports, registers and the behaviour seen at them are given
in the Tamarack-SAC interface specification.

Pipeline
--------

One operation enters the pipeline per core cycle. There is no global stall:
every stage moves every cycle, and the only places that hold work are the
lookup skid buffer in front of the arbiter, the miss table, the replay memory,
the write-back queue and the output queue. Each of those is protected by a
credit or by a rule of the arbiter.

=====  ======================================================================
stage  work
=====  ======================================================================
P0     lookup register and skid buffer at the south edge; the arbiter picks
       one operation
P1     SRAM addresses and enables registered near the macros; pin-table and
       miss-table compare on ``sa_index``
P2     SRAM data (about 220 ps after the clock); 4-way tag compare; key half
       and way select, salt, policy, check bits and sequence numbers
       registered; compares corrected against the operation in P3
P3     hit or miss; pin update with bypass (loop 1); sequence update with
       forward and write (loop 2); miss merge, allocation or list append with
       bypass (loop 3); victim choice; PLRU update; ECC syndrome
P4     ECC correction, context assembly
P5     context register at the south edge (fed from P4 when the output queue
       is empty, otherwise from the queue)
=====  ======================================================================

A hit accepted at edge 0 has ``context_valid`` high after edge 5, one cycle
inside the requirement of 6.

Operations, in arbiter priority order:

============  =====  ========================================================
operation     slots  source and job
============  =====  ========================================================
sweep         128    after core reset: writes every tag word invalid
install       2      fill data from the fill engine: tag word, sequence
                     number and the read half of the key row in the first
                     slot; the merged key row is written in the second slot,
                     which the arbiter leaves empty
clear         1      second step of an invalidate that found its SA: writes
                     the tag word invalid
invalidate    1      from the INVALIDATE register; retried every 16 cycles
                     while the SA is pinned or has lookups waiting
retry         1      a waiting miss entry tries again after an event in its
                     own set (a pin entry freed, a line released, left or
                     installed), or once the write-back queue has room if a
                     full queue held it
replay        1      the next lookup of a filled miss entry's list; the
                     entry's replay cursor advances at issue, so one list
                     replays at up to one a cycle
overflow      1      the head of the overflow list, when a miss entry has
                     been freed since it last failed; one in flight at a time
lookup        1      the oldest lookup in the skid buffer
============  =====  ========================================================

Loops
-----

Three single-cycle loops decide the design's speed. Each reads in P3 the state
that the previous operation wrote in P3 in the cycle before, through a bypass.

Loop 1, the pin table. Each of the ``PIN_DEPTH`` entries is {valid,
``sa_index``, resident, way, count}, one entry per SA with references. A
dispatch increments the SA's entry (allocating a free one if needed), a
release decrements it, and an entry whose count reaches zero is freed. The
compare result from P2 is corrected in P3 for the entry that the operation
ahead allocated, and re-checked against the entry's valid bit, since a release
may have freed it in the meantime. The same table gives, for the set of the
operation in P3, the mask of pinned ways for victim choice.

Loop 2, the sequence number. P3 selects the stored number S of the hit way,
forwarded from any write still in flight, and computes S + 1 (outbound) or the
inbound extension. The extension needs no second adder: its low word is the
received word, and its high word is S[63:32] - 1, + 0 or + 1, chosen by the
sign of (received - S[31:0]) and a compare of the two low words. The sum is
written to the sequence memory and forwarded to a following operation on the
same line.

Loop 3, the miss table. Each of the 16 entries holds the SA, a state, and the
head, tail and length of its list of waiting lookups. The list words live in
the 64-entry replay memory, with the next pointers and the free list in
flops. A lookup whose SA has an entry joins its tail in P3, and the result is
bypassed to the operation behind, so two lookups of one SA at any distance
find the same entry.

Line state
----------

Beside the tag memories, 512-bit flop vectors hold per-line state that a
dispatch must change without an SRAM write:

==========  =================================================================
vector      meaning
==========  =================================================================
dirty       S differs from the filled value; set by a dispatch that changes
            S, cleared by install
leaving     the line has been chosen as a victim or is being invalidated; its
            tag compare misses. Set in P3, bypassed like loop 1, cleared by
            install or clear
owned       a miss entry owns the line, from victim choice until the entry's
            last replay; the line can't be chosen again
draining    the line's set was fully pinned and a miss waits for this way; new
            lookups of its SA don't pin it but join a miss list
==========  =================================================================

Miss handling
-------------

A lookup that misses with no entry for its SA and an empty overflow list
allocates a miss entry, writes its lookup word to the replay memory as the
first element of the list, and chooses a victim in P3 from the tags read in
P2:

1. If the SA is resident in a draining line, the entry waits (state
   ``wait_drain``) and retries until that line is leaving.
2. Otherwise the victim is an invalid way, else the PLRU way if it is free,
   else the lowest free way. Free means not pinned, not owned, not leaving,
   not draining.
3. If a dirty victim needs a write-back and the write-back queue is full, or
   no way is free, the entry waits (``wait_victim``) and retries. If all four
   ways are pinned and none is draining, the PLRU way is marked draining for
   this entry, which will take it when its count reaches zero.
4. A chosen victim is marked leaving and owned, its write-back (SA and S, both
   read in P2) is queued if it is dirty, and the entry asks the fill engine
   for the record.

A waiting entry retries only when something that decides its outcome may
have changed: a pin entry of its set freed, a line of its set released, left
or installed in P3, or room in the write-back queue when a full queue held
it. The events of the last five cycles are kept with their sets, and an
entry that starts to wait is armed at once if its set had one, since its P2
and P3 view may predate it. Hits and releases in other sets never wake it,
so a few waiting entries don't take the hits' slots.

The fill engine holds the read while its write-back queue holds the same SA,
and issues it otherwise. The read data goes to the arbiter as an install, which
writes the tag word (with the check bits and any injected error), the
sequence number and the key, clears leaving and dirty, and starts the entry's
replays. Each replay dispatches the list head (the line is owned, so it can't
be evicted in between) and frees the entry after the last one, clearing owned.
A fill error installs nothing: the replays give ``fill_error`` contexts.

Invalidate
----------

The invalidate operation checks in P3 whether the SA has a miss entry or a
pin entry, or whether the overflow list may still hold a lookup of the SA.
If so, it is retried 16 cycles later. Software stops the SA's lookups before
it writes ``INVALIDATE``, so only the elements in the list at the write, and
lookups of the SA still in the pipeline, can be its own. The miss table reads
those older elements from the replay memory in cycles when neither a replay
nor the overflow head needs its read port, compares each with the SA, and
keeps the position of the last match, which drops with every pop. A lookup
of the SA appended later moves the mark to the new tail. The invalidate's
request waits while an older element is unread or a lookup of the SA is left
in the list, so the first pass normally finds the list clear, and lookups of
other SAs never hold it. If the tag misses, the invalidate is done. If it
hits, the line is marked leaving and owned, a dirty S is queued for
write-back, and a clear operation writes the tag invalid. The invalidate is
done when the clear has passed and no write-back of the SA is queued or
unanswered.

Credits
-------

``lookup_ready`` is registered. It is high when the skid buffer has room for
two words and three credits allow another lookup:

* packets in flight (accepted lookups minus matched releases) below
  ``PIN_DEPTH``, which also bounds the pin table and the waiting lists
* a free replay entry for every lookup in P0 to P3, since each may miss
* a free output-queue slot for every operation in P0 to P4 that may produce a
  context.

The output queue has 8 entries, enough for the 5 operations in flight, the
registered ready and the context register, so hits run at one per cycle while
``context_ready`` stays high.

Memories and queues
-------------------

Each way has its own key, tag and sequence memory, all kit macros, and the
miss lists share one replay memory. The per-line state that P3 must change in
the same cycle stays in flops (section Line state).

===============  =====  ======================  ================================
memory           count  macro                   contents
===============  =====  ======================  ================================
key              4      ``fakeram7_64x256``     the 128-bit keys of sets 2k and
                                                2k+1 in one 256-bit row
tag              4      ``fakeram7_128x64``     one 64-bit tag word a set
sequence number  4      ``fakeregfile_128x64``  one 64-bit S a set
replay           1      ``fakeregfile_64x64``   64 lookup words of the miss and
                                                overflow lists
===============  =====  ======================  ================================

A key row holds two keys, so the 9 check bits of a key travel in the tag
word, which is then exactly full. It holds the 17 bits of ``sa_index`` above
the 7 set bits, a valid bit, 4 policy bits, the 32-bit salt, the check bits
and the direction bit. Because two sets share a key row, an install reads the
other half of the row in its first slot and writes the merged row in its
second. The sequence and replay memories are register files with separate
read and write ports, so a write in P3 does not block the read of a later
operation in P1.

A replay word holds the 58 bits of a lookup (``sa_index``, ``packet_tag``,
``outbound`` and the malformed flag). Every waiting lookup is a packet in
flight, so at most ``PIN_DEPTH`` (48) wait at once. The smallest register file
of the kit that holds 48 words of 58 bits is the 64 x 64, which leaves 16
words spare.

The tables and queues are sized from the throughput target, one hit lookup a
cycle while 16 misses stay outstanding:

================  =====  ======================================================
unit              depth  reason
================  =====  ======================================================
miss table        16     one entry for each outstanding miss, numbered by
                         ``axi_arid``
write-back queue  16     one slot for each miss entry
output queue      8      the operations in flight ahead of the context
                         register (section Credits)
pin table         48     ``PIN_DEPTH``, derived below
================  =====  ======================================================

``PIN_DEPTH`` bounds the packets in flight. The 16 misses of the throughput
window hold 16 of these credits, and each hit holds one for its whole round
trip, which is 5 cycles to the context, 2 to 6 cycles in the bench's engine
model and the release path. At a depth of 32 the 16 credits left fell short,
and the bench's workload run measured 976 hit lookups per 1,000 cycles. At 48
and at 64 it measured 999, so 48 is the smallest depth tried at which the
credits no longer limit the rate (record PIN_DEPTH). The pin table is the
largest unit, with three 24-bit compares an entry, so the depth is kept at
that minimum. With the later testbench, sign-off run full-base2 measures 1000
on the frozen RTL.

Clock domains and resets
------------------------

``clk_core`` clocks everything except the AHB-Lite slave and the fabric half
of the register crossing. The crossing is a four-phase request and
acknowledge with 2-flop synchronizers. Command, address and write data are
held stable under the request, and read data and the error flag under the
acknowledge. Each domain's reset is synchronized into the other domain and
holds that side of the crossing idle.

A register access goes through the crossing in five steps. The fabric side
loads the command into held registers and raises the request. The core side
sees the synchronized request, captures the command through a clock gate,
performs the access in the next cycle, loads the response and raises the
acknowledge. The fabric side sees the synchronized acknowledge, completes the
AHB-Lite transfer and drops the request, and the core side then drops the
acknowledge. A fabric reset before the capture drops the access. After the
capture, the core performs the access and the response is lost. A core reset
in any phase ends the transfer with ERROR unless the response had already
arrived. The
fabric side's synchronizers of the acknowledge and of the core reset are not
cleared by the fabric reset, so the first access after a fabric reset sees the
true state of the core.

Every flop but the synchronizers has a synchronous reset, since ASAP7's scan
flops have no asynchronous reset. The reset synchronizers assert at once and
release after two clock edges. Every valid and ready output is gated with
its domain's synchronized reset after its flop, so no port accepts a transfer
while the logic behind it is in reset. In test mode the synchronizers are
bypassed and the reset ports drive the resets directly.

In release 1.0 that gate took the domain's reset at the end of its buffer
tree, up to 330 ps after the output flop's own Q at SS, so each of the nine
outputs had two clock-to-output figures far apart. Release 1.1 gives each of
the eight core-domain outputs a synchronizer of its own, kept apart from the
others in synthesis and placed beside the output flop (the RTL change in
``eco/output_resets.patch``). ``ahb_hreadyout`` keeps the fabric
synchronizer, which lies beside its flop already: its flop is 1 in reset, so
a copy released one edge early would raise the output while the slave is
still in reset. The reasoning is in the design review record (section Review
of the output reset change).

The new synchronizer drives only its gate, so its leg reached the gate up to
75 ps before the output flop's at SS. Release 1.2 puts BUFx2 delay cells
(R flavour) into seven of the reset legs, one for each 25 ps of that lead
(``eco/leg_delays.txt``), so that each leg reaches its gate about when the
flop's does. The interface's reset behaviour does not change: the cells
postpone the gate's reset input by at most about 75 ps at SS, at assertion
as at release, well inside a cycle, and sign-off's gate-level runs pass with
them (gatesim, 24 of 24 in run int-legs-full).

Release 1.3 states the target as what this structure controls: at each edge
and corner, the reset leg's earliest arrival at the output at most 20 ps
ahead of the output flop leg's earliest arrival. The output's whole spread
also holds the output flop leg's own spread between early and late timing,
which every output has, so it is given to the chip per output and corner
without a bound (integration notes, section Timing models).

Rules settled by the protocol models
------------------------------------

The two Murphi models (described under Protocol models with the models
themselves) found cases that the first form of this plan left open or got
wrong. Their fixes are part of the design:

* A victim is never an owned way, even an invalid one, since an earlier miss
  may already be filling it.
* A miss that marked a way draining takes exactly that way, once it is not
  pinned, owned or leaving. A clear removes the mark.
* Every dispatch from a resident line sets the pin entry's resident bit and
  way, even when the entry was allocated earlier by a ``fill_error`` or
  ``malformed`` context.
* The P1 compares are corrected against the operation in P3 as well as the
  one in P2, and a match on an entry that P3 frees in the same cycle is
  dropped, so the operation is then handled as a fresh lookup.
* A write-back slot is held until its write response is OKAY, and a failed
  write-back is sent again. A fill read waits for that OKAY.
* A fill error writes the tag word invalid and clears leaving and dirty. The
  line stays owned until the entry's last replay.
* An invalidate retries while the lookup skid buffer, P1 or P2 holds a lookup
  of its SA, while a write-back of its SA is open, and while the write-back
  queue is full and its line is dirty.
* A replay frees its entry only when it carries the last word of the list.
  Only a failed overflow head waits for a miss entry to be freed.
* An install makes its entry ready to replay when the arbiter picks it, so the
  first replay follows the empty slot directly.
* A release and a dispatch of one SA in the same cycle leave the count and the
  entry unchanged. The pseudo-LRU state is updated on dispatches, not on
  installs.

Size
----

The plan first counted about 37,000 synthesized cells with 9,500 flops, and
the requirements estimate about 50,000 placed instances. The first synthesis
of the whole RTL gave 88,454 cells at ``PIN_DEPTH`` 64 (run synth-64), and
the RTL as built gives 66,397 cells with 14,032 flops at 48 (run place-2).
The flops the plan left out are mainly the four 512-bit line-state vectors
with the PLRU bits (about 2,700), the 8-entry output queue and the context
register (about 2,600) and the 16-slot write-back queue (about 1,400).

The corrected plan therefore starts from the frozen RTL and adds what the
flow inserts. We count the standard cells of the routed database, without well
taps, tie cells, fillers and macros. In the routed database of run base they
make up the following, grouped by the instance names that each step gives.

==============================================  ======
part                                             cells
==============================================  ======
logic from synthesis, buffers and ties aside    61,359
buffers of placement and at the ports            5,205
clock tree buffers and clock load cells          2,490
hold repair                                      1,826
setup, slew and wire repair after the tree         781
total after routing                             71,661
==============================================  ======

The logic is fixed by the RTL freeze, so only the 10,302 cells that the flow
inserts can change from one layout run to the next. We allow about a third of
them (3,600 cells, 5% of the total).
The planned size is 72,000 placed instances, within 5% (68,400 to 75,600).
``scripts/check_floorplan.py`` reads that sentence and holds the routed
database to it. Sign-off's own size check counts the synthesized cells
against its locked limit, and its placement figure (72,266 in run
full-base2) includes the 605 tie cells. The release build holds 72,245
standard cells by this count, +0.3% from the plan (own checks of rel4), and
72,850 placed cells by sign-off's (rel4-full). From release 1.4 the spare
cells are counted apart: the design's own cells stay held to 72,000, and the
spare set to its own planned count (section Spare cells).

RTL freeze
----------

The RTL is frozen at commit a71eb63, the last change to ``rtl/`` and
``macros/``. Synthesis gives 66,384 cells (run size-1), of which 14,032 are
flops, with ``PIN_DEPTH`` 48. With the array hook of synthesis (record RTL
comparison and register arrays), the netlist of run base has 66,229 cells and
the same 14,032 flops (full-base2). The placement of run place-3 holds 67,155
cells in a core of 271.62 x 135.81 um, on a die of 275.94 x 137.97 um. Any
later change to the RTL needs a reason from a report, a review finding or a
failing test, given in its commit.

Floorplan
---------

The core is sized from the netlist after the scan swap, so the 52% starting
utilization counts the larger scan flops. In run base, 10,181 um2 of cells
and 9,027 um2 of macros need 36,940 um2 at 52%. At 2:1 that is 503 rows of
0.27 um, a core of 271.62 x 135.81 um (36,889 um2), which starts at 52.07%
(floorplan check, run cons-floorplan). The die adds 4 rows above and below
and 2.16 um on each side, and is 2:1 as well.

Every macro has its pins on its west edge on M4, so its orientation decides
which channel it serves. The key and tag memories form four way columns along
the north edge, paired so that both columns of a pair face one 14 um channel:
the west column of each pair is mirrored (MY). A column is 46.8 um of key
memory, 2 um of halo, 21.6 um of tag memory and 2 um of halo, so 72.4 um
deep. A pair with its inner halos is 33.25 + 14 + 33.25 + 2 = 82.5 um wide,
and the pairs sit flush with the west and east core edges, which leaves a
centre of 271.62 - 2 x 82.5 = 106.6 um. The sequence memories sit in the
centre in two facing pairs with 10 um channels, and the replay memory beside
them faces west. Their tops stay 16 um below the north edge, which is left
for the AHB-Lite slave and the crossing under the AHB pins. The south band
under the columns is 135.81 - 72.4 = 63.4 um deep and holds the port
registers and the AXI engine. Soft blockages 5 um either side keep the placer
out of the mouths of the six narrow channels.

The 1,088 engine-side pins are on M5 across the whole south edge, west to east
in the cluster's order (AR, R, lookup, context, release, AW, W, B), on the M5
tracks that the power straps leave free. The 124 north pins are centred on
the north edge.

Power grid
----------

The rails are M1 and M2 follow-pins. Straps run on M5 (north-south, over rows
and macros, crossing the macros' M4 supply stripes), M6 (east-west) and M7
(north-south). The track caps count blocked tracks, a strap's width plus the
spacing a signal wire must keep from it:

=====  ========  ================  ===============  ============  ======
layer  width um  pitch a net (um)  tracks a strap   track share   cap
=====  ========  ================  ===============  ============  ======
M5     0.504     5.088             13.5             about 26%     none
M6     0.288     8.064             7                11.2%         12%
M7     0.544     7.62              11               18.6%         20%
=====  ========  ================  ===============  ============  ======

A strap blocks its width plus the 0.072 um that a signal wire keeps from a
wide strap on either side, rounded up to whole tracks (0.048 um on M5,
0.064 um on M6 and M7). The share is the two straps of a pitch over the
tracks in it. On M7, for example, 0.544 + 2 x 0.072 = 0.688 um is 11 tracks,
and a pitch of 7.62 um holds 119, so the pair blocks 22 of 119 tracks, or
18.5%. The M7 pitch is stretched from 7.424 um until the straps reach both
core edges. The floorplan check measures the shares over the whole core
(18.6% on M7 and 11.2% on M6 in full-base2).

M5 carries about 10% metal a net and M7 7.1%, so the two north-south layers
together give about the 2.45 ohm a square that the plan's IR budget assumed.
Power enters only on M7: the block pins are stubs at both ends of every M7
strap and the outermost strap of each net along the east and west edges. The
M6-M7 vias use a cut pitch of 0.34 by 0.08 um, since the rule deck wants
45 nm between cuts. The via stacks from the M2 rails up to M5 have four cuts
a crossing, not one under the whole strap. With 14 cuts their M3 landings
were 0.504 um wide at every rail crossing, which closed the M3 tracks under
each strap, about a fifth of all M3 tracks, and detailed routing (run
route-2) ended with 47 M3 spacing errors against them that it could not
clear.

The SRAMs have no characterized power, so the analysis takes the
specification's figure for each (3 mW for a 64x256, 1.5 mW for a 128x64 and
1 mW for the 64x64) and nothing from the kit's Liberty views, whose made-up
clock-pin energies would add another 45 mW. ``scripts/macro_liberty.py``
writes the views without them for sign-off. On the first routed design the
block then draws 43.7 mW at SS with the workload's activity, and the static
drop is 2.47% on VDD and 2.43% on VSS (run ir-record), worst in the middle of
the core under the north macros, 68 um from the nearest edge pin. With the
kit's views it read 6.30% (run full-passbr), so the margin depends on the
SRAMs' real power. On run base sign-off read 43.9 mW, with 2.61% on VDD and
2.35% on VSS (full-base2).

Derived technology
------------------

The product has no M8 or M9, so the flow never sees them. ``flow/derive_tech.py``
writes a copy of the ASAP7 platform in which the files that describe the
metal stack lose every layer above M7, and links every other file of the
kit unchanged. It only removes, and it stops with an error if a layer that
it must remove is not where it expects it, so a new kit release cannot slip
through half derived.

==========================  ===============================================
file                        what goes
==========================  ===============================================
technology LEF              the layers M8, M9 and Pad, the cuts V7, V8 and
                            V9, and every via and via rule that uses one
                            of them
extraction rules            metals 8 to 10 and every pattern with a
                            neighbour above M7; the layer count drops from
                            10 to 7, and the tables of M7 under another
                            layer are left empty
RC settings                 the via resistances of V7 and V8
track file                  the tracks of M8, M9 and Pad
KLayout layer map           the map entries (drawing, label and pin) of
                            M8, M9, V7, V8 and V9 and their connections,
                            and their display properties (GDS layers 75,
                            80, 85, 90 and 95)
==========================  ===============================================

Everything else stays as the kit has it: M1 to M7 and V0 to V6 with their
rules, the site, the cell LEFs, Liberty and GDS, and the DRC deck, which
still checks the removed layers and so finds nothing on them. V9 and Pad go
too, since they would otherwise land straight on M7. A GDS streamed through
the derived layer map can carry nothing on the removed layers, and
``scripts/check_gds_layers.py`` confirms it on every final GDS. Note that
sign-off extracts with the kit's own rules, not the derived ones. Both
see the same layout, which has nothing above M7.

The script runs on its own as::

    python3 flow/derive_tech.py --out build/flow/platform/asap7

It reads the kit from ``$FLOW_HOME/platforms/asap7`` unless ``--kit`` names
another folder, and it deletes and rewrites the output folder. ``make``
calls it through the target ``flow-platform`` whenever the script's SHA-256
differs from the one in the folder's ``.derived`` stamp. The same digest is
an input of every flow stage, so any change to the script rebuilds the
design from synthesis.

``scripts/check_derived_tech.py`` holds the derived files to the stack. It
fails on a file that still names M8, M9, V7, V8 or V9 (or, in the layer
properties, shows their GDS layers), on one that lost any of M1 to M7, and
on a technology LEF, Tcl file or layer property file with a line that the
kit's file does not have in the same order. Its self-test runs it on the
kit's own platform, which must fail.

Clock tree
----------

The tree builder puts the 324 clock gates on a tree of their own and pads the
free registers until gated and free registers line up, so the gates lead their
registers by the gate delay and the gated sub-tree (80 to 120 ps). The SRAM
clock pins are taken off the net before the tree is built. Each then gets a
BUFx12f beside the driver of its feed net and a BUFx8 beside the macro, fed
from the net above its nearest register leaf, since a 25 fF clock pin hung
straight on a leaf arrived up to 200 ps late. The trunks are routed on M5 and
above, while the leaf nets run 85% of their length on M2 and M3 (global route
of run base), and the clock wire estimate of placement is weighted to match.
The mean insertion delay is 387 ps at SS (full-base2). It does not load the
port budgets, which count from it.

Sign-off holds every port register within 5% of the period or 30 ps of the
mean register arrival, whichever is more, which is 55.55 ps on ``clk_core``
and 125 ps on ``clk_fabric``. After the tree is built, the flow moves each
port register that is more than 45 ps from the mean at the slow corner, on
placement parasitics, to the nearest leaf of its own branch whose registers
sit within 25 ps of the mean and no more than 20 um away. That leaves about
10 ps for routing and extraction. Longer moves of up to 68 um gave 142 ps of
clock-pin slew at TT (run full-passbr). In full-base2 the worst port register
was 49.0 ps from the mean at SS.

Clock-pin slew is held to 60 ps at TT by sign-off's clock check. The flow
moves every leaf buffer that stands more than 15 um from the centre of its
registers onto that centre, and splits every sink more than 30 um from the
median of its leaf onto a copy of the leaf buffer. The split came after run
base, whose 4 pins were at 65.5 ps (record Clock tree and global route,
section Far sinks); the release build's worst clock pin has 36.5 ps at TT
and its worst port register is 47.5 ps from the mean at SS (rel4-full).

Timing margins
--------------

The requirements fix the clocks, their uncertainty and the budgets outside
each port, and sign-off holds the block to them at SS, TT and FF in both
modes. The clocks are propagated once the tree is built, so the uncertainty
carries no skew. It is 30 ps for setup on ``clk_core`` (2.7% of the period),
75 ps on ``clk_fabric`` and in scan shift, and 8 ps for hold on every clock.

A port budget counts from the mean clock arrival at the block's registers.
What the block keeps is the period less the budget and the setup
uncertainty, and it has to cover the port register's offset from the mean,
its clock-to-output or setup time and the wire to the pin:

=================  ==============  =======  ===========  ======
interface          clock           outside  uncertainty  inside
=================  ==============  =======  ===========  ======
lookup, release    ``clk_core``    500      30           581
context            ``clk_core``    500      30           581
AXI4               ``clk_core``    445      30           636
AHB-Lite           ``clk_fabric``  1,250    75           1,175
=================  ==============  =======  ===========  ======

The figures are in ps. The port registers are placed near their pins
(section Floorplan), so the inside share is mostly slack. The closest output
path of full-base2 at SS had +99.0 ps (``axi_rready``, through its reset
gate). The minimum delay outside is 0 ps on every port. The scan pins are
idle in functional mode and get half a period on each side (555 ps on
``clk_core``, 1,250 ps on ``clk_fabric``), and 4 ns in scan shift.

Every cell and wire is derated by 5% early and late. The SRAM macros have a
typical view only, which is used at every corner, so they get twice that,
10%.

The flow repairs with margins of its own on top of the constraints, because
the wire estimates before routing drift from sign-off's extraction (record
Wire parasitics of the estimates against sign-off's extraction):

=====================  ========================================  ===================================
repair                 margin                                    reason
=====================  ========================================  ===================================
hold, every stage      10 ps                                     drift on ordinary endpoints at
                                                                 global route, 8.0 ps at the 99th
                                                                 percentile and 13.7 ps at most
hold, SRAM inputs      32 ps of uncertainty in place of 8 at     drift on SRAM inputs, 25.7 ps at
                       global route                              the 99th percentile and 38.4 ps at
                                                                 most
setup at global route  15 ps (0 ps before)                       drift of 6.3 ps in run base
                                                                 (+15.0 ps at global route, +8.7 ps
                                                                 in full-base2)
slew at global route   30% under the 320 ps limit (224 ps), and  the estimate reads 0.716 of the
                       20% under the capacitance limit           extracted slew at the 1st
                                                                 percentile of the loads of large
                                                                 nets
=====================  ========================================  ===================================

On the SRAM inputs, 24 ps of added uncertainty and the 10 ps margin make
34 ps, which covers the 99th percentile. The tail is left to the ECO. A
blanket hold margin of 20 ps put 8,808 endpoints under repair and stalled at
+12.6 ps after 1,163 buffers (run grt-base20), so only the SRAM inputs get
the larger margin. The SRAM hold uncertainty and the 30% slew margin came
after run base, whose key memory inputs missed hold by 3.9 ps at FF and
whose 48 pins were over the slew limit (full-base2). In the release build
they left, before the ECO, setup -10.2 ps at SS on 2 endpoints and hold
-1.6 ps at FF on 1, and no pin over the slew limit (rel3-full). The ECO's
threshold swaps then closed both (rel4-full: setup +14.4 ps, hold +3.5 ps).
The fitted wire values were tried in release build rel2 and dropped, since
they read the delay of large nets optimistically (record Release builds).

The timing ECO on the routed database first swaps cells on the missing paths
to their twins of another threshold flavour (SL, L, R), which keep the
outline and pins, so no cell moves and no wire changes; each swap stands only
if the other check loses nothing under its 4 ps margin. Sign-off's frozen
check holds the result to the routed database. Inserting cells, with a route
of the touched nets, is the second step, kept for misses that no swap can
fix (record Timing ECO on the routed database).

The integration ECO of release 1.1 starts from the routed and signed-off
database of release 1.0 and keeps a hold margin of 6 ps at every corner and
in both modes, since a chip that places four of these blocks reads hold
inside each 4 to 6 ps worse in flat timing than the block alone. Its timing
is read one corner and one mode a session, with the libraries that sign-off
reads, and so agrees with sign-off to 0.01 ps (run int-swap-ff: +3.47 ps on
``scan_in[5]`` at FF against sign-off's +3.468). Threshold swaps come first,
each kept only where every path through the swapped cell keeps 4 ps of setup
at SS and TT in both modes. Endpoints that no swap reaches get a BUFx2 delay
buffer (R flavour) ahead of the pin, and from release 1.2 the reset legs of
the gated outputs get the delay cells above. From release 1.3 ``axi_rready``,
whose driver stands about 100 um from its pin, is driven from a BUFx2 beside
the pin, so that the timing model reads the long wire as a net inside the
block. The new cells go to free filler sites without moving a placed cell,
and only the nets whose pins changed or that cross a new cell are routed,
with every other wire held as drawn (record Integration ECO). Every net that
the ECO routed is then read from the ECO's own extraction at SS, and a
driver over a 288 ps slew bound, 10% under the library's limit, gets a
faster threshold twin. A run that fails teaches its next attempt from its
own reports: sites of new cells and held nets named in routing violations,
and held nets that came out over the slew bound because a new cell took a
site under them, which then keep their wires. Where release 1.0's synthesis shares an output's gate with
logic inside, the gate keeps the domain's reset and the port gets a copy of
it, so that the logic inside stays release 1.0's. Sign-off's rtl check proves
the result against the patched RTL; its equiv check compares it with
release 1.0's synthesized netlist carrying the same change
(``flow/synth_eco.tcl``), since against a fresh synthesis it cannot decide
the SEC-DED parity trees, which that synthesis pairs differently.

Spare cells
-----------

From release 1.4 the block carries spare cells in its base layers, so that a
functional fix after tape-out can be wired in metal and vias alone. Release
1.4 is release 1.3 with the spare set added, and later releases may change
only metal and vias on it.

A group holds the cells that small fixes take, one of each function below,
with its own tie-low and tie-high cells:

=====================  =====  ==================================================
function               count  kind of fix
=====================  =====  ==================================================
scan flop (SDFHx1)     1      a pipeline stage, a state or flag bit
inverter (INVx1)       2      a polarity, or a buffer from two
buffer (BUFx2)         1      a hold delay, or a long net split
2-input NAND, NOR      2, 2   a term added to or taken from a condition, each
                              with its inverted twin
2-input XOR (XOR2x2)   1      a parity or comparison bit, a polarity under a
                              control
AOI22, OAI22           1, 1   a 2-to-1 multiplexer, an and-or or or-and term
tie-low, tie-high      1, 1   the group's inputs, and a constant for a fix
=====================  =====  ==================================================

The gates are in SLVT, the flavour of the design's fast logic (3,552 cells of
release 1.3), since a metal-only fix cannot swap a flavour later, and at the
drive that the design uses for each function. The flop is the design's own
scan flop type, SDFHx1 in LVT, as all 14,005 flops of release 1.3 are: a fix
flop then has the clock-to-output, setup and hold of the flops around it, on
which the clock tree and the hold repair were built. The tie cells carry no
timing and are the design's own, in LVT. A further reason binds the flop and
the tie cells: the route of the spare set copies each cell's pin access from
a placed cell of its master and orientation (the router's own pin access on
held nets crashes), and no SLVT flop or SLVT tie cell stands in the design.

The inputs of the NAND and OAI gates are tied high, all others low; every
output is left open. The spare flop's clock, scan enable, data and scan input
are tied low, and it is on no clock net and no scan chain. A fix that takes
it joins its clock pin to the nearest leaf net of ``clk_core`` or
``clk_fabric``. What that costs was measured at TT with placement estimates
of the wires, one spare flop at a time (``scripts/spare_leaf_cost.tcl``, runs
spare-leaf-core and spare-leaf-fabric on spare-dev7's database): 36 of the
60 spare flops lie within 10 um of a clock pin of ``clk_core``'s register
tree, and joining one moves its leaf's own clock pins by at most 1.6 ps and
arrives at most 2.4 ps after their mean; within 25 um (43 flops) at most
3.4 and 3.6 ps. The other 17 stand in logic clocked through clock gates,
up to 75 um from an ungated leaf: joining such a leaf moves it by up to
7.5 ps and the flop arrives up to 17.5 ps late, so a fix there takes a gated
leaf of its own domain or buffers the branch, and its own timing run settles
it. Clock-pin slew and the 30 ps setup uncertainty leave room for the near
cases. A fix flop is not scan-tested unless the fix also stitches it into a chain.

Every standard cell of the design has a whole group within 25 um, measured
from the cell's centre to the centre of each of the group's cells (Manhattan).
A group's cells lie within 6 um of its flop (2.4 um on average, 3.7 um at
most, in run spare-dev7), so groups start on a rotated square lattice of
20 um Manhattan radius, one for each 800 um2 of placement area. With the
core's 36,889 um2, less the macros, their halos and the channel mouths, that
is about 33 groups in the open, and more where the lattice meets the macros
and the core's edges. ``eco/spare_plan.py`` puts a group on each lattice
point with a standard cell within 20 um, adds groups where a cell is still
over 25 um, and drops groups that no cell needs. Free sites for the flop are
the rarest, because its pins reach M2 (below), so a group's flop may lie up
to 25 um from the group's target and the other cells gather within 6 um of
it. In run spare-dev7, 54 groups on the lattice, 15 added and 9 dropped
leave 60 groups, with the largest distance 24.33 um.
The planned spare set is 780 cells (60 groups of 13).
``make size`` holds release 1.4 to it, apart from the design's own cells.

A spare cell stands on filler sites in a standard-cell row, outside the
macros' keep-outs and the soft blockages, clear of held wires and vias on M1,
with no held shape on M2 at the pads of its connected pins' access points or
within the kit's M2 spacing of the cell's own shapes on M2 (the scan flop's
pins reach M2: 31 nm end to end, kept as 40 nm along the track, 18 nm across
it and 20 nm corner to corner, kept as 25), and two free sites from any other
cell, as the integration ECO's new cells. The first trial held only the
access points' pads clear on M2, and sign-off's lvs found 45 held nets on M2
across spare flops' pins (run spare-full1); with 18 nm all round, 9
end-of-line markers remained (spare-dev6-check). No placed cell moves, and
only the groups' tie nets are routed, with one exception: where no flop site
clear on M2 lies within 25 um of some standard cells, the flop takes the
site with the fewest held nets in its way, never a clock net, and those nets
are routed again. In run spare-dev7 that is two flops in the dense logic,
``spare_9_sdff_0`` in the south band (``_009685_``) and ``spare_29_sdff_0``
south of the centre memories (``_041379_`` and ``_052243_``). A group takes
1.41 um2, the set 84.9 um2 (0.76% of the 11,198 um2 of cells of release 1.3).

Metal-only fixes
----------------

A metal-only fix changes the block's function on the routed database of a
released base-layer database, release 1.4 or a later metal fix on it, with
metal and vias alone: no cell is added, removed, moved, resized or swapped
to another flavour, fillers included, and every wire that the fix does not
need is held as drawn. Release 1.5 is the first. Its stage, ``make fix``
(``eco/fix.mk``, ``flow/metal_fix.tcl``), is a flow variant of its own,
``base-fix``, started from release 1.4's ``6_final.odb``. A fix follows
these steps.

1. The RTL change is a patch of its own under ``eco/``, applied after those
   of the releases before it, so that ``rtl/`` stays frozen and every
   earlier release still builds as it did (``eco/inject_double.patch``
   after ``eco/output_resets.patch``). ``make fix-rtl`` writes the patched
   RTL and its ``design.json``, whose bench runs expect the new ``ID``
   version (``eco/bench_version.py``). The interface specification, the
   model and the bench follow by release, and a mutation check of the new
   term runs in continuous integration (``make inject-mutants``).
2. The gate-level form of the change is written once by hand, as a short
   file of gates (``eco/inject_double_gates.txt``): each line names a gate,
   its spare function from ``eco/spare_mix.txt``, its inputs (another gate,
   or a design pin or net of the base netlist) and the design pins that
   move onto its output. The register flops give QN only, so their bits
   come inverted. The file is an input of the stage, not the proof:
   sign-off's equiv and rtl are.
3. The stage picks for each gate the free spare cell of its function (every
   input on its group's tie nets, every output open) nearest to the pins
   it joins, then picks each gate again with both sides known, four passes
   in all. It cuts the spare's inputs from the tie nets, connects them and
   the moved pins, writes every take, cut and connect line into
   ``fix_record.txt`` (a generated record), and routes only the nets whose
   pins changed, with the integration ECO's route (every other wire held).
   Any router marker left after ten iterations, or any antenna violation,
   stops the stage. An ``avoid`` line in the gate file names a spare cell
   that no gate may take: held M2 wires may cross a spare gate along a pin
   (the spare set keeps M2 clear only at the flop, design review W-19), and
   where the router's last marker lies on such a pin, the fix avoids that
   spare and runs again.
4. ``eco/frozen_except.py --record fix`` derives the ``[frozen]`` except
   list of the fix's sign-off configuration from the record: the new nets,
   the design nets that the gates join, the nets that moved pins left and
   the groups' tie nets that the taken cells left. Taken spare cells keep
   their masters and places, so no cell is named. ``make
   check-frozen-except-fix`` holds the configuration to the record.
5. The equivalence reference is the base release's reference with the
   change synthesized from a small module of its own
   (``eco/inject_double_reference.v``, its ports mapped to the base
   netlist's nets in ``eco/inject_double_reference.txt``) and spliced in by
   ``eco/reference_fix.py``, since equiv cannot decide the SEC-DED XOR
   trees against a fresh synthesis (W-14); ``make fix-equiv-fresh`` runs
   that comparison and is a listed miss. rtl proves the layout against the
   patched RTL.
6. Timing is closed by wiring alone: the choice of spares, a spare buffer
   to split a long net, and the layers of the new wires. ``make fix-paths``
   reports the worst setup and hold slack through each taken cell at SS, TT
   and FF in both modes, on sign-off's parasitics. The picking cost weighs
   every pin that a gate joins alike; a gate put into an existing path with
   little slack belongs beside that path's driver, which the gate order or
   an ``avoid`` line can force. Release 1.5's refused write lost 144 ps at
   SS that way (``runs/fix.rst``) and still meets timing by +10.1 ps.
7. The sign-off configuration (``signoff/tamarack_sac_fix.toml``) keeps
   ports, base layers, placement, clock tree, pins, pin order and outline
   and every wire on M1 to M7 of the base release, apart from the except
   list. The own checks of the mask data and the spare set run after it:
   ``make check-gds-diff`` compares the two GDS files layer by layer and
   fails on any difference below M1, and ``make check-spares-fix`` lists the
   taken cells against the record and checks that every unused spare stays
   tied and open.

Release 1.5 refuses a ``DOUBLE`` write to ``ERR_INJECT`` with bit A equal to
bit B and reads version 2 in ``ID`` (design review W-18). Its 23 gates take
spare cells of eight groups in run fix-dev4:

=====  ============================================  =======================
group  cells taken                                   gates
=====  ============================================  =======================
45     XOR2, NOR2 (both), AOI22, INV                 ``differ_6``,
                                                     ``double_6``,
                                                     ``inject_write``,
                                                     ``refused_n``,
                                                     ``refused``
48     XOR2                                          ``differ_5``
50     XOR2, NOR2 (both), NAND2                      ``differ_4``,
                                                     ``same_45``,
                                                     ``double_same``,
                                                     ``differ_high``
51     INV                                           ``id_old_1_n``
54     XOR2                                          ``differ_3``
55     XOR2, NOR2 (both), NAND2                      ``differ_0``,
                                                     ``same_01``,
                                                     ``same_23``,
                                                     ``differ_low``
56     XOR2                                          ``differ_1``
57     XOR2, NAND2 (both), NOR2, INV (both)          ``differ_2``,
                                                     ``id_load_n``,
                                                     ``id_bit_1``,
                                                     ``id_bit_0``,
                                                     ``id_load``,
                                                     ``id_old_0_n``
=====  ============================================  =======================

That is 7 XOR2, 7 NOR2, 4 NAND2, 4 INV and 1 AOI22; no flop, buffer or
OAI22. Three design pins move: the command-error buffer's input
(``place11550/A``) onto ``refused`` and the D pins of ``ahb_hrdata[0]`` and
``[1]`` onto ``id_bit_0`` and ``id_bit_1``. The router left one M2 short at
``spare_51_xor2_0`` (fix-dev3), which the gate file now avoids. The 52
groups left whole keep every standard cell within 67.8 um of a whole group
(reported, not bound); the next fix takes the nearest free cell of each
function in the groups that this one used in part.

Speed grades
------------

Release 2.0 is the 1 GHz grade of the block: release 1.5's function,
implemented again from synthesis, with ``clk_core`` at 1.000 ns and every
other target of the requirements as for release 1.5. It is a flow variant of
its own, ``ghz`` (``flow/ghz.mk``, ``flow/config_ghz.mk``), whose every goal
is ``make ghz-GOAL``; its sign-off configuration is
``signoff/tamarack_sac_ghz.toml``. Releases 1.0 to 1.5 keep their stages
and inputs, and stay the 900 MHz grade.

Constraints. Both grades read the same constraint files. The core period
comes from ``CORE_PERIOD_PS``, which the grade's flow configuration and each
of its sign-off modes set to 1000; without it the period is 1111. Every
figure that the plan derives from the core period follows it:

======================================  ==================  ========  ========
constraint                              derivation          900 MHz   1 GHz
======================================  ==================  ========  ========
``clk_core`` period                     the grade           1,111     1,000
crossing into a synchronizer's first    one core period     1,111     1,000
stage, held command and response
reset ports into their synchronizers    one core period     1,111     1,000
idle scan pins in functional mode       half a period       555       500
port register from the mean arrival     5% of the period    55.55     50
(sign-off's bound)
port register moved by the flow after   the bound less the  45        34
the tree, beyond                        grade's allowance
                                        for routing
======================================  ==================  ========  ========

The figures are in ps. The allowance for routing covers what a port register
gains between the tree and sign-off: 10.5 ps at 900 MHz and 16 ps at 1 GHz.
At 1 GHz a port register still earlier than 28 ps after the moves, such as
one with no leaf near the mean within 30 um because its whole branch came
out early, then gets a buffer of its own, which keeps 6 ps more on the early
side: a BUFx2 fed from its leaf, shared by at most 6 early port registers of
that leaf within 10 um.

A synchronized request or acknowledge reaches the
logic that samples the held words at least two receiving cycles after it
left, 2.0 ns on ``clk_core`` and 5.0 ns on ``clk_fabric``, so one core
period keeps the held words ahead at either grade (section Clock domains and
resets). Scan shift keeps its 10 ns clocks, and only its crossing bounds
follow the core period. The port budgets stay in ns as the requirements give them, so the
share inside the block shrinks by 111 ps on every ``clk_core`` port: 470 ps
for lookup, release and context, 525 ps for AXI4. The uncertainties (30 ps
setup, 8 ps hold), the 5% derates and the crossings' register lists do not
change. A stage's stamp reads each constraint file as its grade reads it,
with the period put in for the variable and the lines that set it left out
(``flow/stages.py``). For the 900 MHz grade that text is release 1.5's file
byte for byte, so the stamps of releases 1.0 to 1.5 are unchanged.

Outline and pins. The chip places release 2.0 where release 1.5 sits, so
the die (275.94 x 137.97 um) and the core (271.62 x 135.81 um) are release
1.5's, fixed in the configuration rather than sized from the netlist
(``flow/floorplan_ghz.tcl``). The starting utilization is then reported,
not set: release 2.0's synthesis after the scan swap gives 10,179 um2 of
cells and 9,027 um2 of macros, which start at 52.06% of the fixed core
(run ghz1), against the requirements' 52%. The pin script and the M5 strap geometry that
it reads are unchanged, so every signal pin lands on the same M5 track and
edge in the same order. ``scripts/compare_abstract.py`` holds release 2.0's
abstract to release 1.5's in outline and signal pins and reports whether a
supply pin moved.

Paths near the period at 900 MHz. Release 1.5's sign-off at SS (rel15-fix)
has 992 setup endpoints with less than 111 ps of slack, the amount that the
period loses. They fall into these families, each by its worst slack:

=====================================  =====  ==========  =====================================
family                                 ends   worst (ps)  what it needs at 1.000 ns
=====================================  =====  ==========  =====================================
AHB command to a register's clock      6      +10.1       about 100 ps: the start register sits
gate (``command_index`` to                                behind the capture gate and the end is
``u_clock_gate_base_low``)                                a gate enable, timed against the
                                                          gate's early clock; the decode in a
                                                          faster flavour and beside the gate
read set and sequence loop             53     +14.8       about 95 ps: the read-set register
(``read_set_q`` to ``p2_*``, the hit                      fans out to every way's line-state
way to ``hit_seq_q``)                                     bits; SLVT and buffering of that fanout
key write and ECC (``p2_op`` to the    104    +15.9       about 95 ps: the ECC encode of the
key memories' write data,                                 install data into four key memories
``tag_wdata_q``)                                          under the SRAMs' 10% derate; SLVT on
                                                          the XOR trees, short wires to the pins
pin-table loop (``p3_same_set_q`` to   59     +19.3       about 92 ps: the bypass compare into
the entries' clock gates)                                 48 entry gates, again gate enables;
                                                          SLVT on the compare and select
context output (``context_ready`` to   274    +21.3       about 90 ps: a port with 470 ps left
``context_data``)                                         inside selects 288 bits of queue or
                                                          P4 data; a buffer tree of high drive
                                                          and the select in SLVT
miss table (``p3_same_set_q``,         284    +27.4       about 84 ps: SLVT on the slot and list
``p3_op`` to slot gates and lists)                        updates and the slot gate enables
write-back and fill engine             150    +31.7       about 80 ps: SLVT on the sequence
                                                          number's select
lookup input (``lookup_valid`` to      52     +44.9       about 66 ps: a port with 470 ps inside
``lookup_q``)
other                                  10     +80.1       about 31 ps
=====================================  =====  ==========  =====================================

Synthesis maps for 1,000 ps (``ABC_CLOCK_PERIOD_IN_PS``). Its delay model
sees a clock gate's enable as an ordinary end, which has about 200 ps less
(below), and the delay target does not change what the speed script maps:
at 800 ps the netlist was identical to the one at 1,000 ps (run ghz3).
Mapped so, the 48-input OR of the pin table's hit came out as a chain of
eight SLVT OR gates into the 48 entry gates, and the worst of them missed
by 35.5 ps after the tree (run ghz2). The rest is the
work of placement, sizing and threshold flavour. An RTL change comes only
where a report shows that a family cannot close by those, as a patch under
``eco/`` after release 1.5's two.

Threshold flavours. Flops, tie cells and clock buffers stay LVT, the first
flavour named, which keeps the tree's insertion delay and the flops' leakage
where they were. Logic is mapped from all three flavours, and placement,
the repairs after the tree and at global route, and the timing ECO swap
cells on missing paths to SLVT. At SS an SLVT inverter switches about 15%
faster than its LVT twin and 33% faster than its RVT twin (INVx1, rise at
mid-table), and leaks 6.3 and 40 times as much (38.8 nW, 6.2 nW and
0.96 nW). Release 1.5 has 4,152 SLVT logic cells, 600 of them in the spare
set, against 23,198 LVT and 46,349 RVT (sign-off's power report of
rel15-fix, fillers and decaps aside). The ceiling of 32% is about 23,600 of
release 2.0's cells. We plan for at most 20% (about 14,700), since the 992
near endpoints have cones of ten to fifteen cells, many of them shared.

Power and IR drop. Sign-off analyses power at SS. Release 1.5 draws
44.0 mW there (rel15-fix): 25.7 mW in the SRAMs as sign-off counts them
(the specification's figures add to 25.0 mW), 17.4 mW of cell switching
and internal power, and 0.93 mW of leakage. SLVT cells leak 66 nW each on
average at SS, LVT 25 nW and RVT 1.5 nW. At 1 GHz the cells' dynamic power
scales with the clock to 19.3 mW. About 10,500 more SLVT cells, replacing
LVT and RVT ones, add about 0.5 mW of leakage (1.0 mW at the 32% ceiling),
so release 2.0 should draw about 46.5 mW at SS, 6% more. The static drop on
the same grid scales with the current drawn: release 1.5's 2.62% on VDD and
2.39% on VSS become about 2.77% and 2.52%, under the 3% limit. Every drop
figure is an estimate, since the SRAMs have no characterized power. With
the SRAM figures also scaled to the full rate of 1 GHz (28.6 mW), the
block would draw about 49.4 mW and drop about 2.94% on VDD and 2.69% on
VSS. That figure scales release 1.5's worst drop by the ratio of total
power, which assumes that the worst point's share of current follows the
total, and it was not run through the drop analysis. Repair buffers beyond
release 1.5's would add to it. The grid's straps stay as in release 1.5
(M7 18.6%, M6 11.2% of their 20% and 12%), since the M5 straps fix the free
tracks of the signal pins, and the measured drop decides whether M6 takes
the rest of its budget.

Clock gate enables. A clock gate sits high in the tree, ahead of its
registers by its own delay and its gated branch, so its clock reaches it
about 200 ps before the mean arrival at SS, from which the port budgets
count. In run ghz1, after the tree and its repair, every path that still
missed ended at a gate's enable: ``context_ready`` into the eight context
queue gates (-33.8 ps), the context register's gate (-10.7 ps) and
``axi_awready`` into the write-back gate (-25.7 ps). The worst of them
had 196 ps of logic from the port to the enable, all SLVT and in adjacent
cells, against 180 ps left by the period, the 500 ps budget, the 30 ps
uncertainty, the gate's 75 ps setup and its 215 ps lead:

============================================  ========
context_ready to queue gate 3 (ghz1, SS)      ps
============================================  ========
clock at the mean arrival, reference pin      432.6
input delay                                   500.0
input buffer and six gates to the enable      212.9
enable arrival                                1,145.5
gate's clock, next edge                       1,217.2
uncertainty and gate setup                    -105.6
slack                                         -33.8
============================================  ========

Two fixes follow. First, every clock gate whose enable has less than 15 ps
of slack after the tree (the repair margin at global route) takes its SLVT
twin (``flow/gate_flavour.tcl``), whose setup is 34 ps at SS against 57 ps
for the R gate that the RTL instantiates. That closed the context
register's gate (+30.7 ps in an analysis of ghz1's tree) and brought the
write-back gate close. A gate's registers then take their clock a few ps
earlier, which matters where they are port registers, so gates with more
slack keep the R flavour. Second, where a gate's enable waits for a late
term that its registers do not need, the grade's one RTL change,
``eco/gate_enables.patch`` after release 1.5's two patches, takes that term
off:

- The context queue's gates no longer read ``context_ready``. Every
  dispatch writes the entry at the write pointer, pushed or not. A
  dispatch that is not pushed goes straight to the context register, which
  needs an empty queue, so the entry written is outside the queue and is
  written again before it is read.
- The pin table's entry gates no longer wait for the hit. A dispatch loads
  the lowest free entry's SA and way whether or not it hits, and only the
  allocation sets the valid bit. Every read of an entry's SA and way is
  masked by that bit, so a free entry's contents are never seen.

The ports, the hit latency and the throughput do not change, and the
locked testbench, coverage and mutants pass on the patched RTL (run
ghz4-function). The registers behind those gates take data once more for
each direct dispatch and each hit, which costs a little switching power.

Reset legs. The output gates' reset synchronizers are kept apart in the
RTL (release 1.1's patch). Release 1.2's delay cells go into the same seven
legs at the end of the clock tree stage (``flow/reset_legs.tcl``, with
``eco/leg_delays.txt``), beside each gate and dont_touch, so that routing
and repair see them. The views check holds each lead to 20 ps as for
release 1.5, and the counts are sized again from release 2.0's own layout
where it misses.

Spare cells. Release 2.0 carries release 1.4's spare mix, with every
standard cell within 25 um of a whole group, placed by the same planner
(``eco/spare_plan.py``) on the free sites of the database with its clock
tree, at the start of the global route stage (``flow/spare_place.tcl``).
Every spare cell is FIRM and dont_touch, so that later repairs and
legalization leave it as placed, and its tie nets are dont_touch. Nothing
is routed yet, so the router sees the spare cells like any other and no
wire is held around them. ``scripts/check_spares.py`` checks the set on the
final database. The repairs of the global route stage add buffers where no
cell stood (ghz4: long-wire buffers at the west edge 49.4 um from a whole
group), so the planner also counts the free stretches of every row, one
point each 2.16 um, as cells to cover. On the database with its clock
tree of release 2.0's tree stage (release builds rel24 and rel25) the
planner takes 61 groups (66 on the lattice, 1 added for the bound, 6
dropped), with every standard cell and free point within 22.57 um of a
whole group: release 2.0's planned spare set is 793 cells (61 groups of
13). The count follows the database that the planner reads, so a change
of the tree stage sizes it again (ghz5: 819 cells in 63 groups).

Test-mode nets. The functional constraints hold ``test_mode`` at 0, so the
flow's repairs see no slew on the nets behind it, which sign-off still
holds (ghz4: 25 pins over 320 ps at SS on the output gates). After the tree
the grade repairs those nets with the case analysis lifted and every other
net dont_touch (``flow/case_slew.tcl``), as release 1.1's integration ECO
did for its set net.

Scan-out paths. The scan reorder joins the pin that it reaches from each
``scan_out`` port, back through repeaters, to the chain's new tail. Before
it, the grade moves each path's pin off the first net that drives anything
else (``flow/scan_out_cut.tcl``), since in ghz4 the walk passed a repeater
that also fed the miss table and moved that logic (design review W-21).

Hold reserve. The 6 ps reserve at every corner is the grade's own, with no
integration ECO after the flow. Release 1.5's global route repair leaves 10
ps of hold, and routing with extraction took up to 6 ps of it (ghz4: +4.4 ps
at FF after the swaps), so a second pass takes hold to 14 ps on the global
routes (``flow/grt_post_ghz.tcl``) and the timing ECO swaps to 12 ps, the
reserve with the 4 ps by which its session reads under sign-off and 2 ps
beside.

Closure. The first run is judged at placement and global route with scan
flops, clock gates, OCV and uncertainty in. Each family is read in the worst
paths, the congestion map and the layout picture, fixed at its cause, and
detailed routing starts only with timing nearly met and no overflow. The
last misses are fixed by the timing ECO on the routed database (threshold
swaps, as in release 1.0). If 1.000 ns is not met after three different,
well-founded attempts, the best figure and its limit go into the pending
list and the README, with the period at which release 2.0 closes at SS, and
the release goes on from the best routed database.
