Tamarack-SAC interface specification
====================================

Tamarack-SAC caches IPsec security-association (SA) contexts for one inline
crypto cluster. The packet classifier sends a lookup for every packet, and the
cache answers with a 288-bit context that holds the SA's key and every field of
the initial counter block, so the crypto engine can start its keystream without
a second fetch. The cache holds 512 SAs in 4 ways of 128 sets. Misses are
fetched from the SA table in memory over an AXI4 master port while hits keep
flowing, and dirty sequence numbers are written back when their line is
evicted. Software configures the block over AHB-Lite on the fabric clock.

This document gives everything that is visible at the ports and registers. It
is the reference for the testbench and for the reference model in
``model/sac_model.py``. The microarchitecture, floorplan and clocking are in
the Tamarack-SAC design plan.

Parameters
----------

========================  =======  ==========================================
name                      value    meaning
========================  =======  ==========================================
``PIN_DEPTH``             48       packets in flight (accepted lookups not yet
                                   released), and pin-table entries
ways x sets               4 x 128  cache organisation, 512 lines
miss entries              16       distinct SAs being fetched at once
replay entries            64       lookups waiting for a fill or in the
                                   overflow list
output queue              8        contexts between the pipeline and the port
========================  =======  ==========================================

``PIN_DEPTH`` is set in the package ``sac_pkg`` and may lie between 32 and 96.
The value above is the one that is built.

Clocks and resets
-----------------

==================  ===  ======================================================
port                dir  description
==================  ===  ======================================================
``clk_core``        in   core clock, 900 MHz (1.111 ns) up to release 1.5 and
                         1 GHz (1.000 ns) in release 2.0, 100 MHz in scan
                         shift
``clk_fabric``      in   fabric clock, 400 MHz (2.5 ns), asynchronous to the
                         core clock, 100 MHz in scan shift
``rst_core_n``      in   core reset, active low, asynchronous assertion, and
                         also the reset of the AXI4 link (ARESETn)
``rst_fabric_n``    in   fabric reset, active low, asynchronous assertion
``test_mode``       in   0 in functional operation
``scan_en``         in   0 in functional operation
``scan_in[15:0]``   in   scan chain inputs
``scan_out[15:0]``  out  scan chain outputs
==================  ===  ======================================================

Every port except the AHB-Lite port belongs to the core clock. The AHB-Lite
port belongs to the fabric clock.

Lookup port
-----------

=====================  ===  ===================================================
signal                 dir  description
=====================  ===  ===================================================
``lookup_valid``       in   a lookup is offered
``lookup_ready``       out  the block accepts it at this rising edge
``lookup_data[63:0]``  in   lookup word
=====================  ===  ===================================================

A lookup is accepted at a rising edge of ``clk_core`` where both
``lookup_valid`` and ``lookup_ready`` are high. ``lookup_ready`` comes straight
from a flop (gated only by the synchronized reset), so it never depends on
``lookup_valid`` in the same cycle.

=========  =================  ===============================================
bits       field              meaning
=========  =================  ===============================================
23:0       ``sa_index``       SA number, 0 to 16,777,215
55:24      ``packet_tag``     outbound: an opaque tag, returned in the context;
                              inbound: the low 32 bits of the packet's
                              sequence number as received
56         ``outbound``       1 = outbound (the cache assigns the sequence
                              number), 0 = inbound (the cache extends the
                              received low word to 64 bits)
63:57      reserved           must be zero
=========  =================  ===============================================

A lookup with any reserved bit set is answered with status ``malformed``. It
still counts as a packet in flight and still needs a release.

Context port
------------

=======================  ===  ==================================================
signal                   dir  description
=======================  ===  ==================================================
``context_valid``        out  a context is offered
``context_ready``        in   the engine takes it at this rising edge
``context_data[287:0]``  out  context word
=======================  ===  ==================================================

``context_valid`` and ``context_data`` come from flops. Once raised,
``context_valid`` stays high and ``context_data`` stays unchanged until the
context is taken.

==========  ================  =================================================
bits        field             meaning
==========  ================  =================================================
127:0       ``key``           AES-128 key (after correction)
191:128     ``sequence``      64-bit extended sequence number of this packet
223:192     ``salt``          32-bit salt of the SA
224         ``direction``     T1 direction bit of the SA, from its record
228:225     ``policy``        policy bits of the SA, from its record
231:229     ``status``        see below
255:232     ``sa_index``      from the lookup
287:256     ``packet_tag``    from the lookup
==========  ================  =================================================

======  ======================  ==============================================
code    status                  meaning
======  ======================  ==============================================
0       ``ok``                  key read without error
1       ``ok_corrected``        one key bit was in error and is corrected
2       ``key_uncorrectable``   two key bits in error; ``key`` holds the stored
                                value as read, the other fields are valid
3       ``fill_error``          the read of the SA record got SLVERR or DECERR;
                                ``key``, ``sequence``, ``salt``, ``direction``
                                and ``policy`` are zero
4       ``malformed``           a reserved lookup bit was set; ``key``,
                                ``sequence``, ``salt``, ``direction`` and
                                ``policy`` are zero
======  ======================  ==============================================

Codes 5 to 7 are never sent.

Release port
------------

=======================  ===  =================================================
signal                   dir  description
=======================  ===  =================================================
``release_valid``        in   a release is offered
``release_ready``        out  the block accepts it at this rising edge
``release_data[23:0]``   in   ``sa_index`` of the context that completed
=======================  ===  =================================================

Every context, whatever its status, holds one reference on its ``sa_index``
and one packet-in-flight credit. The engine returns exactly one release for
each context it has taken, in any order. ``release_ready`` is high whenever the
core is out of reset and its sweep has ended, so releases are taken one per
cycle. A release whose ``sa_index`` holds no reference is a stray release. It
is counted in ``STRAY_RELEASES`` and has no other effect.

The crypto engine must be reset with ``rst_core_n`` and must never return a
release for a context that it received before that reset. The release carries
only the SA number, so an old release would take a reference of a newer
context.

Initial counter block
---------------------

The engine runs AES-128 in counter mode. As in the counter mode described in
"On the Design of a Suitable Hardware Platform for Protocol Stack Processing in
LTE Terminals" (section IV.A, the ciphering case study), the per-packet
parameters fill the most significant bits of the initial counter block T1,
every other bit is zero, and later blocks come from the standard incrementing
function. For this product, from the most significant bit down:

==========  ============================
T1 bits     content
==========  ============================
127:96      ``salt[31:0]``
95:32       ``sequence[63:0]``
31          ``direction``
30:0        zero
==========  ============================

Both ends of an SA must form the same T1. The sender's cache assigns the
sequence number, and the receiver's cache rebuilds it from the low word that
the packet carries. The direction bit is a property of the SA, kept in its
record and set alike at both ends, not the ``outbound`` bit of the lookup.

Worked example. SA 0x000345 has salt 0xCAFEF00D, direction bit 1 and stored
sequence number 0x0000_0001_FFFF_FFFE. An outbound lookup with tag 0x1234
gets sequence 0x0000_0001_FFFF_FFFF, the next one 0x0000_0002_0000_0000.
For the second packet

``T1 = CAFEF00D 00000002 00000000 80000000`` (hex, most significant word first).

At the receiving end the same SA has stored number 0x0000_0001_FFFF_FFF0, and
the packet carries low word 0x0000_0000. The lookup is inbound with
``packet_tag`` 0x0000_0000, and the cache extends it to 0x0000_0002_0000_0000,
so the receiver forms the same T1.

Sequence numbers
----------------

Each resident SA has one stored 64-bit number S, loaded from its record by the
fill.

* Outbound lookup: the context gets S + 1, and S becomes S + 1. Contexts of one
  SA leave in lookup order, so outbound numbers are consecutive per SA.
* Inbound lookup: let d = (``packet_tag`` - S[31:0]) mod 2^32, taken as a
  signed 32-bit number. The context gets E = S + d (mod 2^64). Note that
  E[31:0] always equals ``packet_tag``. If d > 0, S becomes E, and otherwise
  S is unchanged. This places the received number in the window of 2^31 on either
  side of the highest number seen.
* ``malformed`` and ``fill_error`` contexts carry sequence zero and leave S
  unchanged. A ``key_uncorrectable`` context gets its number as an ``ok``
  context would.

A line is dirty once S differs from the value that its fill loaded. A dirty
line is written back when it is evicted or invalidated. S lives only in the
cache between fill and write-back, so the number in memory is stale while the
SA is resident.

Example (inbound): S = 0x0000_0001_0000_0010. A packet with low word
0xFFFF_FFF0 gives d = -32, E = 0x0000_0000_FFFF_FFF0, and S is unchanged. A
packet with low word 0x0000_0020 gives d = 16, E = 0x0000_0001_0000_0020, and
S becomes E.

SA record and AXI4 master
-------------------------

The SA table in memory holds one 32-byte record per SA at
``SA_BASE + 32 * sa_index``, taken modulo 2^40 (40-bit byte address,
little-endian).

========  ==================================================================
bytes     content
========  ==================================================================
0-15      key; byte 0 holds key bits 7:0
16-23     extended sequence number S
24-27     salt
28        bits 3:0 policy; bits 7:4 reserved
29        bit 0 T1 direction; bits 7:1 reserved
30-31     reserved
========  ==================================================================

The block ignores the reserved bits.

The record is read as one 256-bit beat and the sequence number is written back
as one beat with 8 byte strobes. On the 256-bit data bus, record byte k is
data bits 8k+7:8k.

The AXI4 signals are all on ``clk_core``, and ``rst_core_n`` is ARESETn.

==================================  =======  ====================================
signal                              dir      value driven by the block
==================================  =======  ====================================
``axi_arvalid``, ``axi_arready``    out, in
``axi_arid[3:0]``                   out      the miss entry, 0 to 15
``axi_araddr[39:0]``                out      ``SA_BASE + 32 * sa_index``
``axi_arlen[7:0]``                  out      0 (one beat)
``axi_arsize[2:0]``                 out      5 (32 bytes)
``axi_arburst[1:0]``                out      1 (INCR)
``axi_arlock``                      out      0
``axi_arcache[3:0]``                out      ``AXI_ATTR.ARCACHE``
``axi_arprot[2:0]``                 out      ``AXI_ATTR.ARPROT``
``axi_arqos[3:0]``                  out      ``AXI_ATTR.ARQOS``
``axi_rvalid``, ``axi_rready``      in, out
``axi_rid[3:0]``                    in       the ARID of the read
``axi_rdata[255:0]``                in       the record
``axi_rresp[1:0]``                  in       OKAY or EXOKAY: success; SLVERR or
                                             DECERR: fill error
``axi_rlast``                       in       1
``axi_awvalid``, ``axi_awready``    out, in
``axi_awid[3:0]``                   out      0
``axi_awaddr[39:0]``                out      ``SA_BASE + 32 * sa_index``
``axi_awlen``, ``axi_awsize``,      out      0, 5, 1, 0
``axi_awburst``, ``axi_awlock``
``axi_awcache``, ``axi_awprot``,    out      ``AXI_ATTR`` fields
``axi_awqos``
``axi_wvalid``, ``axi_wready``      out, in
``axi_wdata[255:0]``                out      S in bits 191:128, zero elsewhere
``axi_wstrb[31:0]``                 out      0x00FF_0000 (bytes 16-23)
``axi_wlast``                       out      1
``axi_bvalid``, ``axi_bready``      in, out
``axi_bid[3:0]``                    in       0
``axi_bresp[1:0]``                  in       OKAY or EXOKAY: done; SLVERR or
                                             DECERR: counted in ``WB_ERRORS``,
                                             and the write-back is sent again
==================================  =======  ====================================

Reads are issued in any order and their data may return in any order. At most
one read per ARID is outstanding. A write-back presents AW and W together, and
each is held until it is taken. Write-backs are issued in the order in which
lines were evicted, all with AWID 0. A write-back answered SLVERR or DECERR is
sent again with the ``SA_BASE`` in force when it is resent, so the order
between write-backs of different SAs is free.
``axi_rready`` and ``axi_bready`` may be low for some cycles.

The block holds the read of an SA record while any write-back of that SA
waits for an OKAY response, and while any line of the cache still holds
that SA. So a record is never read before the newer number in the cache has
reached memory.

Operation
---------

Hit. The lookup finds its SA resident. The context leaves 5 cycles after the
lookup was accepted (accepted at rising edge 0, ``context_valid`` high from
edge 5 on) when nothing else is queued ahead of it. Back-to-back hits are
accepted at one per cycle for as long as ``context_ready`` stays high and
releases return.

Miss. The SA is not resident and has no lookup waiting. The lookup takes a
miss entry, a victim way is chosen in its set, a dirty victim is written back,
and the record is read. When the read data arrives the line is installed and
the waiting lookups are replayed in arrival order, each producing its context.
Hits of other SAs go on meanwhile.

Merge. A lookup of an SA that already has lookups waiting for a fill joins the
end of that SA's list, even if the line has meanwhile been installed. It is
replayed after the earlier ones.

Overflow. When all 16 miss entries are busy, a lookup that misses goes to the
overflow list in arrival order. While that list is not empty, every new
lookup, hit or miss, joins its end. The list is served from its head as miss
entries free up. The overflow list is only used beyond 16 outstanding SAs, so
hits are served at full rate with up to 16 misses outstanding.

Victim choice. An invalid way is taken first. Otherwise the way named by the
set's pseudo-LRU tree is taken if it may be evicted, else the lowest-numbered
way that may be. A line may not be evicted while it is pinned (a context
holding a reference to its SA is in flight), while a fill is pending for it,
while it is being written back, or while an earlier miss owns it. A line
dropped by an invalidate is free once its tag is cleared; its write-back goes
on from the queue.

The tree has three bits a set, cleared by a core reset. The first names a
half (0 for ways 0 and 1, 1 for ways 2 and 3) and the second or third the way
within that half (0 for the lower), and every context sent from a resident
line points the first bit at the other half and its half's bit at the other
way.

Fully pinned set. If all four ways of the set are pinned, the miss marks the
pseudo-LRU way as draining. Lookups of the SA in a draining line no longer
pin it: they join a miss list of their own SA, which waits until the line has
been written back and read again. When the draining line's last reference is
released, the waiting miss evicts it. So a miss on a fully pinned set waits
at most until the contexts in flight on one line are released.

Eviction and refetch of one SA. A lookup of an SA whose line is being evicted
misses and waits for the write-back's response before the record is read, so
the sequence number continues without a gap or a repeat.

Outcomes where requests meet
----------------------------

=============================================  ===============================
case                                           outcome
=============================================  ===============================
two lookups of one SA, any distance,           contexts leave in lookup order;
malformed ones included                        outbound numbers consecutive
lookups of different SAs                       order between them is free
two misses of one SA                           one read; both wait in one
                                               list and leave in order
misses to sets 2k and 2k+1 of one way          both keys are installed intact
                                               (the two sets share a key row)
lookup of an SA while its fill is in flight    joins the list, leaves after
                                               the earlier lookups
lookup of an SA while it is being written      misses; its read waits for the
back                                           write response; numbers
                                               continue
lookup of an SA in a draining line             joins its SA's miss list; the
                                               line is written back first
new lookup while the overflow list is not      joins the overflow list
empty
release and dispatch of one SA in one cycle    both take effect; the count
                                               is unchanged
release with no reference                      dropped, counted as stray
fill with SLVERR or DECERR                     every waiting lookup gets
                                               ``fill_error``; the line stays
                                               invalid; the next lookup of the
                                               SA reads again
write response with an error                   counted in ``WB_ERRORS``; the
                                               write-back is sent again until
                                               it is answered OKAY, and a read
                                               of the SA waits until then
invalidate of a resident, unpinned, clean SA   line dropped, done
invalidate of a dirty SA                       written back, then dropped;
                                               done after the write response
invalidate of an SA with contexts in flight,   waits until every reference is
of any status                                  released
invalidate of an SA with a fill pending or     waits until those lookups have
lookups waiting                                been served
invalidate of an SA that is not resident,      done at once, once no
with no context in flight                      write-back of the SA is
                                               waiting for its response
invalidate while a lookup of the SA is still   waits until that lookup has
between the port and the pipeline              been served
lookup of the SA sent after ``INVALIDATE`` is  served from the old copy or
written (software must not send one)           read again; the order is free
SA_BASE or AXI_ATTR written while reads are    reads issued after the write use
outstanding                                    the new value; those already
                                               issued keep theirs
=============================================  ===============================

Flow control and credits
------------------------

``lookup_ready`` is high when all of the following hold: the core is out of
reset, the sweep has ended, ``CTRL.ENABLE`` is 1, fewer than ``PIN_DEPTH``
packets are in flight, and the output queue and replay memory have room for
every operation in the pipeline. A packet is in flight from the acceptance of
its lookup to the acceptance of its release. When ``context_ready`` is held low
the output queue fills and ``lookup_ready`` falls, and no lookup is lost.

Slot cost. The pipeline takes one operation per cycle. A lookup and a replay
take one slot each, and the replays of a filled miss entry can follow each
other in consecutive cycles. Installing a fill takes two slots, the second
left empty while the merged key row is written. An invalidate takes one slot,
and one more when it finds its SA. A miss that waits for a victim or for a
draining line takes one slot per retry, and it retries only after an event
that can change its outcome: a pin count of its set reaching zero, a line of
its set released, left or installed, or room in the write-back queue when a
full queue held it. Events in other sets don't wake it, so misses waiting in
a few sets take no slots from the hits. The tag sweep after a core reset
takes 128 slots. Installs, replays and retries go ahead of new lookups.

Key protection
--------------

The key is stored with a SEC-DED code (137,128): 8 Hamming check bits and an
overall parity bit, computed when the fill installs the key and checked on
every read. A single-bit error is corrected in the context (status
``ok_corrected``), and a double-bit error gives ``key_uncorrectable``. The stored
copy is not repaired, so every read of that line reports the same status until
the line is refilled.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) to the offsets below are allowed. ID and CONFIG are answered
in the fabric domain with no wait state. Every other register lives in the
core domain and is reached through the clock crossing, which adds wait states
(4 to 6 fabric cycles for a read and 5 to 6 for a write at the functional
clocks, depending on the phase of the two clocks). An access whose address
phase falls in the last cycle of the previous core-register access, as
AHB-Lite pipelining allows, takes 6 to 7 wait states, read or write, because
the crossing raises its request only once the previous acknowledge has
fallen. Any later access takes the first figures.

========  ==================  ======  ===========  ===============================
offset    name                access  reset        fields
========  ==================  ======  ===========  ===============================
0x000     ``ID``              RO      see below    31:16 block identifier
                                                   (0x5AC0); 15:0 version
0x004     ``CONFIG``          RO      see fields   7:0 ``PIN_DEPTH``; 15:8 miss
                                                   entries (16); 19:16 ways (4)
0x008     ``CTRL``            RW      0            0 ``ENABLE``
0x00C     ``STATUS``          RO      0            0 ``SWEEP_DONE``; 1
                                                   ``INVALIDATE_BUSY``; 15:8
                                                   miss entries in use; 31:24
                                                   packets in flight (saturates
                                                   at 255), which counts a
                                                   release 2 cycles after it
                                                   is accepted and is also the
                                                   credit behind
                                                   ``lookup_ready``
0x010     ``SA_BASE_LO``      RW      0            31:5 base address bits 31:5;
                                                   4:0 read as 0
0x014     ``SA_BASE_HI``      RW      0            7:0 base address bits 39:32
0x018     ``AXI_ATTR``        RW      0            3:0 ARCACHE; 6:4 ARPROT;
                                                   11:8 AWCACHE; 14:12 AWPROT;
                                                   19:16 ARQOS; 23:20 AWQOS
0x020     ``INVALIDATE``      RW      0            23:0 SA index; 31 busy (read
                                                   only). A write starts an
                                                   invalidate of that SA.
0x024     ``ERR_INJECT``      RW      0            6:0 bit A; 14:8 bit B; 16
                                                   ``SINGLE``; 17 ``DOUBLE``
0x040     ``LOOKUPS``         RC      0            lookups accepted
0x044     ``CONTEXTS``        RC      0            contexts taken by the engine
0x048     ``RELEASES``        RC      0            releases accepted, stray ones
                                                   included
0x04C     ``STRAY_RELEASES``  RC      0            releases with no reference
0x050     ``FILLS``           RC      0            AXI reads issued
0x054     ``FILL_ERRORS``     RC      0            reads answered SLVERR or DECERR
0x058     ``WRITEBACKS``      RC      0            AXI writes issued
0x05C     ``WB_ERRORS``       RC      0            write responses SLVERR or
                                                   DECERR (each resend counts
                                                   again in ``WRITEBACKS``)
0x060     ``ECC_CORRECTED``   RC      0            contexts sent ``ok_corrected``
0x064     ``ECC_FAILED``      RC      0            contexts sent
                                                   ``key_uncorrectable``
0x068     ``MALFORMED``       RC      0            contexts sent ``malformed``
0x06C     ``MERGES``          RC      0            lookups that joined a waiting
                                                   list (miss entry or overflow)
========  ==================  ======  ===========  ===============================

Bits outside the listed fields read as 0, and writes to them are ignored.
RC is a read-only counter of 32 bits that wraps, and any write clears it. A counter that
counts and is cleared in one cycle reads 0 afterwards.

ID. The version field changes whenever the register interface does, so that
software can tell the releases apart:

============  =======  ===============
release       version  ``ID`` reads
============  =======  ===============
1.0 to 1.4    1        0x5AC0_0001
1.5           2        0x5AC0_0002
2.0           2        0x5AC0_0002
============  =======  ===============

ERR_INJECT. When a fill installs a key while ``SINGLE`` or ``DOUBLE`` is set,
key bit A (and bit B too, for ``DOUBLE``) is inverted in the stored key after
the check bits have been computed, and both arm bits clear. ``DOUBLE`` wins if
both are set. A write whose ``DOUBLE`` bit is set and whose bit numbers A and B
are equal cannot ask for a double error. Up to release 1.4 it is taken and
the next fill inverts bit A alone, so the key holds a single-bit error. From
release 1.5 it is refused, as a write to ``INVALIDATE`` while busy is:

=================================  ===================================  ===================================
write                              releases 1.0 to 1.4                  release 1.5
=================================  ===================================  ===================================
``SINGLE`` alone, any B            OKAY, armed; the next fill stores    as before
                                   bit A inverted (``ok_corrected``)
``DOUBLE``, with or without        OKAY, armed; the next fill stores    as before
``SINGLE``, A and B different      bits A and B inverted
                                   (``key_uncorrectable``)
``DOUBLE``, with or without        OKAY, armed; the next fill stores    ERROR, ignored: every field of
``SINGLE``, A equal to B           bit A inverted, reported             ``ERR_INJECT`` keeps its value,
                                   ``ok_corrected`` and counted in      and the next fill is not affected
                                   ``ECC_CORRECTED``                    by the write
=================================  ===================================  ===================================

A and B are compared as the 7-bit fields above, so bits 7 and 15 play no part.
For example, a write of 0x0002_2525 in release 1.5 is answered ERROR, and a
read of ``ERR_INJECT`` afterwards returns what it held before the write. A
write of 0x0002_2625 arms a double error at key bits 37 and 38 in every
release.

INVALIDATE. Software first stops sending lookups of the SA, then writes its
index. ``INVALIDATE_BUSY`` stays 1 until the SA is gone from the cache: its
waiting lookups are served, its references released, a dirty number written
back and answered, and the line dropped. Only then may software change the
record in memory. A write to ``INVALIDATE`` while busy gets an ERROR response
and is ignored.

An access gets an ERROR response (the two-cycle AHB-Lite response) when:

* the offset is not in the table, or ``ahb_hsize`` is not 2
* it writes a read-only register other than a counter
* it writes ``INVALIDATE`` while an invalidate is busy
* from release 1.5, it writes ``ERR_INJECT`` with ``DOUBLE`` set and bit A
  equal to bit B
* it reaches a core-domain register while the core is in reset or sweeping

A read of a core register during its own write-clear or count update returns
either the old or the new value. Read data of an ERROR response is zero.

Reset
-----

Each reset must be held low for at least 4 cycles of the slower clock of the
mode (10 ns in functional operation). Both resets assert asynchronously and
are released through synchronizers, so a reset that ends takes effect 2 to 3
cycles of the domain's clock later.

``rst_core_n`` alone clears every core-domain state: cache contents, pin and
miss tables, queues, counters, and the core registers (``CTRL.ENABLE``,
``SA_BASE``, ``AXI_ATTR``, ``INVALIDATE``, ``ERR_INJECT``). While it is low,
``lookup_ready``, ``release_ready``, ``context_valid``, ``axi_arvalid``,
``axi_rready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low, and
AHB accesses to core registers get ERROR. ``ID`` and ``CONFIG`` still read
normally. After its release the cache clears its tags in a sweep of 128 cycles,
with ``lookup_ready`` and ``release_ready`` still low, and then sets
``STATUS.SWEEP_DONE``. ``release_ready`` rises then, and ``lookup_ready``
once ``CTRL.ENABLE`` is set (software writes ``SA_BASE`` and ``AXI_ATTR``
first).

A core reset drops dirty sequence numbers. Before setting ``CTRL.ENABLE`` after
a core reset, software must give each outbound SA that may have been cached
either a new key or a stored number in memory above any number already issued.
Otherwise two packets would share a keystream.

``rst_fabric_n`` alone resets the AHB-Lite slave and its side of the clock
crossing. The core registers and all core traffic are not touched. While it is
low ``ahb_hreadyout`` is low. An access whose request had already crossed
completes in the core (a write takes effect), and its response is dropped. The
first access after the reset is accepted once ``ahb_hreadyout`` rises, 2 to 3
fabric cycles after ``rst_fabric_n`` rises.

Both resets together act as both alone.

The memory fabric's AXI4 port for this cache must be reset with
``rst_core_n``, as the protocol requires of both ends of a link, and so must
the crypto engine (see the release port).
