==========================================
SMEM Seeding Cluster: Design Specification
==========================================

1. Design
=========

The cluster finds seeds for short DNA reads against a reference genome. A seed
is a stretch of a read that occurs exactly in the reference, found by binary
search in a sampled suffix array of the reference. Reads arrive on a 128-bit
stream, each read is searched in one of eight lane partitions, and seed records
leave on a second 128-bit stream. The suffix array, its prefix tables and the
reference are held in external memory and cached in each lane.

The cluster is built in two levels on ASAP7. The lane partition ``smem_lane``
is hardened once and placed eight times. The top ``smem_cluster`` holds the
shared logic in a spine between two rows of four lanes, and the PLL
``clk_pll`` (instance ``u_pll``) at the west end of the spine. The ports and
registers are given in the interface specification.

The main figures are listed below.

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Core clock                              850 MHz (1.1765 ns) at SS, 0.63 V, 100 C
Fabric clock                            400 MHz, asynchronous
Reference clock                         100 MHz
Lanes                                   8, each with 5 SRAMs
Read contexts a lane                    12
Read slots a lane                       16 reads of up to 256 bases
Throughput                              1 search step a lane a core cycle with 6
                                        active contexts
Search step latency                     6 core cycles, issue to updated bounds
Cells as placed                         25,000 a lane, 23,000 at the top (the
                                        requirements give 15,000, section 4.1)
======================================  ==========================================

The RTL of both levels is frozen at commit 3fd3414, the last RTL change (the
protection handover of section 3.5). A later RTL change needs a reason from a
report, a review or a failing test, and is listed here with it and with the
runs that cover it.

The RTL changes made since the freeze are listed below. Change 6 was first
made as an ECO on the routed top of release 1.3 (release 1.4) and is now
merged into the RTL, which the top is laid out from.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 30 24

   * - Item
     - Change
     - Unit
     - Reason
     - Covered by
   * - 1
     - The outstanding request count stops at zero, and after a power-on
       reset no request leaves until the response port has been quiet for
       512 core cycles (section 5.2).
     - Miss arbiter
     - Design review, weakness W1: a power-on reset in mid-traffic let late
       responses wrap the count, so the drain never ended and the core
       domain stayed in reset.
     - Cluster run ``por_reset``, which fails without the change, and every
       cluster run at power-up
   * - 2
     - The reserved fields of the seed record are formed as zeros at the top
       instead of being taken from the lanes.
     - Result collection
     - A trial layout after run top-route-1 missed the slew limit (341 ps
       against 320 ps) on the long wires from the lanes' tied record bits.
     - Every cluster run with reads, which compares each record with the
       model's bit for bit, and the slew check of the top's sign-off
   * - 3
     - The entry that the protection's holder waits for sends its requests
       first, and the holder replays only for a fill of the index that it
       misses (section 3.5).
     - Cache fill
     - Design review, weaknesses W2 and W3: other contexts' entries and fills
       could postpone the holder's step, which had no bound in cycles.
     - Lane runs ``holder_order`` (46,338 cycles against its bound of 23,760
       without the change, 14,592 with it) and ``holder_replay``, and the
       lane's sign-off run lane-signoff-2
   * - 4
     - Every miss of a context other than the holder marks it for the
       handover, and a context handed the protection while it waits for an
       entry has that entry requested first (section 3.5).
     - Cache fill, contexts
     - Design review, weakness W5: a context outside the protection, held
       back by other contexts' refills without a refusal, never joined the
       handover, and one step took 14,592 cycles against 8,202.
     - Lane run ``holder_order`` (832 cycles with the change), every lane and
       cluster run, both protocol models, and the lane's sign-off run
       lane-signoff-3
   * - 5
     - The fabric side of a core reset is released only after two core clock
       edges have seen the reset, through a reset synchronizer on the core
       clock ahead of the fabric side's own (interface specification,
       section 7.1).
     - Reset control
     - Design review, weakness W9: cluster run ``bypass`` with a 1 ns core
       reset in PLL bypass fails on commit 51612e9, because the fabric halves
       of the FIFOs left reset before the core side had a clock edge and the
       seed output read a stale write pointer, so records left twice.
     - Cluster run ``bypass``, which fails without the change, every cluster
       run with a reset, and the top's sign-off
   * - 6
     - Change order 1: register PLL_EVENTS counts each hold of the core
       domain by a loss of lock (interface specification, section 6.6). The
       term that holds the core for lock clears a capture synchronizer on
       the fabric clock, whose output crosses a two-flop synchronizer into
       the register. Made as an ECO on the routed top of release 1.3 for
       release 1.4, and merged into the RTL after it.
     - Reset control, AHB-Lite registers
     - A loss of lock that no PLL_CTRL write caused dropped every read in
       flight without an end record, and left software no lasting sign of
       it.
     - Cluster run ``lock_loss``, one of the sign-off bench's runs, every
       cluster run, and the top's sign-off
   * - 7
     - A sample table of at most 255 ranks is loaded into the sample cache
       after each invalidation, by fills that no context waits for
       (section 3.4).
     - Cache fill
     - Run throughput-1: the cluster workload lost about seven issue slots
       for each compulsory sample miss, and three of seeds 1 to 40 fell below
       0.95 steps a cycle at their lowest lane.
     - Every lane and cluster run, ``make own-throughput`` (seeds 1 to 40),
       the protocol models, and both levels' sign-off
   * - 8
     - An AHB-Lite transfer whose address phase falls in the fabric domain's
       reset gets the ERROR response, and ``ahb_hreadyout`` is high while no
       transfer is in progress (interface specification, section 6.1). The
       core side's power-on synchronizer is also held until the reference
       side's has released.
     - AHB-Lite registers, reset control
     - Such a transfer was completed with OKAY and no effect, and a
       ``por_rst_n`` pulse shorter than a ``ref_clk`` cycle let
       ``mem_rsp_ready`` rise and fall again.
     - Cluster runs ``fabric_reset`` and ``por_reset``, which fail without
       the change, every cluster run, and the top's sign-off (run
       top-signoff-8)

2. Function
===========

2.1 Index
---------

The reference ``R`` has ``N`` bases. Past its end it reads as A. The index
holds the suffixes that start at sampled positions (the sampling step is the
index builder's choice). They are sorted by their first 288 bases, ties broken
by position, and numbered with ranks ``1`` to ``n``. ``SA[r]`` is the position
of the suffix of rank ``r``. Ranks 0 and ``n + 1`` stand for two virtual
suffixes that sort below and above every other and share no prefix with
anything.

2.2 Search Tree
---------------

A search keeps an interval ``(lo, hi)`` of ranks and starts from ``(0, n+1)``.
Each step looks at ``mid = (lo + hi) >> 1`` and replaces one bound by ``mid``.
The intervals therefore form one fixed bisection tree, and every rank ``mid``
is visited only with one pair ``(lo, hi)``. For each rank the index stores the
two prefix values of that pair:

* ``lcp_lo[mid]``, the common prefix of the suffixes ``SA[mid]`` and ``SA[lo]``,
* ``lcp_hi[mid]``, the common prefix of ``SA[mid]`` and ``SA[hi]``,

both counted in bases over the first 288 bases, and 0 against a virtual
suffix.

2.3 Search Step
---------------

A search finds the longest prefix of the query ``Q`` (the read from base ``p``
on, ``q`` bases) that starts at a sampled position of the reference. Besides
the bounds it keeps ``l`` and ``r``, the bases that ``Q`` shares with the
suffixes at ``lo`` and ``hi``, and their positions. Because ``l`` and ``r``
never fall, the prefix values decide most steps without a compare, and a
compare never looks at bases that are already known to match. A step compares
at most 32 bases. When all 32 are equal and the query goes on, the step keeps
its bounds and the next step compares the following 32 bases against the same
suffix.

The search below is normative. The reference model implements it, and the
lane's results and step counts equal the model's.

.. code-block:: text

   search(Q, q):
       lo, hi = 0, n + 1
       l, r = 0, 0
       lo_pos, hi_pos = 0, 0
       resume_mid = false
       k_mid = 0
       steps = 0
       while hi - lo > 1:
           mid = (lo + hi) >> 1
           steps = steps + 1
           sa, llcp, rlcp = table[mid]
           if resume_mid:
               k0 = k_mid
           elif l >= r and llcp > l:
               lo, lo_pos = mid, sa
               continue
           elif l >= r and llcp < l:
               hi, r, hi_pos = mid, llcp, sa
               continue
           elif l >= r:
               k0 = l
           elif rlcp > r:
               hi, hi_pos = mid, sa
               continue
           elif rlcp < r:
               lo, l, lo_pos = mid, rlcp, sa
               continue
           else:
               k0 = r
           limit = min(32, q - k0)
           i = first i in [0, limit) with Q[k0 + i] != R[sa + k0 + i], else limit
           resume_mid = false
           if i < limit and Q[k0 + i] > R[sa + k0 + i]:
               lo, l, lo_pos = mid, k0 + i, sa
           elif i < limit:
               hi, r, hi_pos = mid, k0 + i, sa
           elif k0 + limit == q:
               hi, r, hi_pos = mid, q, sa
           else:
               resume_mid = true
               k_mid = k0 + 32
       if l >= r:
           return l, lo_pos, steps
       return r, hi_pos, steps

A query that is used up sorts below every longer suffix that it is a prefix
of. The result is the match length and the reference position of the suffix
that gives it.

2.4 Searches of a Read
----------------------

A read is searched from its first base. After each search the next start is
either past the match, or, for a long match, first at its middle (a reseed
search) and then past it. ``min_seed_len`` and ``reseed_len`` come from
SEED_CFG.

.. code-block:: text

   process_read(read_id, bases, length):
       minimum = max(min_seed_len, 1)
       p = 0
       resume = none
       total_steps = 0
       while p + minimum <= length:
           L, position, steps = search(bases[p:], length - p)
           total_steps = total_steps + steps
           if L >= minimum:
               emit seed(read_id, p, L, position, reseed = resume is not none)
           if resume is none and reseed_len != 0 and L >= reseed_len:
               resume = p + L
               p = p + (L >> 1)
           elif resume is not none:
               p = resume
               resume = none
           else:
               p = p + max(L, 1)
       emit end(read_id, length, min(total_steps, 65535))

2.5 Steps and Throughput
------------------------

A step is one pass of one context through the search pipeline that updates the
context. A pass that finds a cache miss is a bubble and is not a step; its
replay is. The lane counts retired steps in ``status_steps``. With six or more
active contexts and every access hitting the caches, a lane retires one step
every core cycle, except in the pipeline slots that start a read and in those
that end a search or a read (a seed written in the same pass, a reseed, or a
result queue that is full).

3. Lane Partition
=================

3.1 Units
---------

The lane contains the units listed below.

====================  ===========================================================
Unit                  Function
====================  ===========================================================
Read buffer           Writes dispatched reads into 16 slots of the 128x64 read
                      buffer SRAM, 8 words of 32 bases a slot.
Aligner               Holds three query words for each context in flip-flops and
                      refills them from the read buffer.
Context table         12 entries: read slot, read length, start ``p``, resume
                      point, bounds, ``l``, ``r``, positions, mid state, step
                      count and state (free, ready, waiting, draining).
Search pipeline       Six stages S1 to S6 (section 3.2).
Cache fill            Eight miss entries, miss requests, fill writes and wake-up.
Result queue          Seed and end records waiting for ``result_ready``.
====================  ===========================================================

A read that is fully written into the buffer takes a free context when fewer
than CONTEXT_LIMIT contexts are active. Contexts issue in round-robin order
among ready contexts, one a cycle. A context issues again only after its
previous step has written back, so six ready contexts keep the pipeline full.

3.2 Search Pipeline
-------------------

The stages are listed below. The mid rank of a context's next step is computed
when its previous step writes back.

=====  ==========  ============================================================
Stage  Name        Work
=====  ==========  ============================================================
S1     Issue       Select a context and read the sample and prefix-table caches
                   at ``mid[7:0]``.
S2     Sample      Check the sample tag. Apply the prefix values, which decide
                   the step or give the compare offset ``k0``. Form the
                   reference position ``sa + k0``, the even and odd word
                   addresses and the base shift.
S3     Reference   Read both reference caches. Look up and compare the two line
                   tags.
S4     Align       Rotate the two reference words by the base shift to a 32-base
                   window, and select the 32-base query window at ``p + k0``.
S5     Compare     Compare 32 bases under the limit, giving the first mismatch
                   and its order, or all equal.
S6     Update      Update bounds, ``l``, ``r`` and positions, detect the end of
                   the search, push a record, start the next search or end the
                   read, and write the context back.
=====  ==========  ============================================================

A step decided in S2 by the prefix values passes S3 to S5 without using the
reference and counts as a step. A sample miss in S2 or a reference miss in S3
turns the step into a bubble and leaves the context waiting. The fill wakes the
context, which replays the whole step. A step that missed never overwrites the
state that a fill has already woken.

3.3 Query Window
----------------

Each context holds three consecutive query words (96 bases) starting at a word
index ``W``, with a valid bit for each. A step whose compare starts at base
``b = p + k0`` needs words ``b >> 5`` and ``(b >> 5) + 1``. The offset ``k0``
is known when the previous step writes back, so a context is ready only when
the words that its next step needs are valid. When the next step needs words
beyond the held ones, or a new search starts elsewhere, the window moves and
the missing words are read from the read buffer. The read buffer's single port
serves these refills ahead of dispatch writes, and ``dispatch_ready`` falls
meanwhile. A context reads its third word ahead, while the two words of its
current step are in use, so that a window move within a read does not stall
it.

3.4 Caches
----------

The lane holds five single-port SRAMs, each behind its own wrapper, listed
below.

==================  ==================  ==================================  ============
Memory              Macro               Organization                        Size (um)
==================  ==================  ==================================  ============
Read buffer         fakeram7_128x64     16 slots of 8 words                 16.72 x 21.60
Sample cache        fakeram_256x64      direct-mapped by ``mid[7:0]``       16.72 x 42.00
Prefix-table cache  fakeram7_256x32     same index, filled with the sample  8.36 x 42.00
Reference, even     fakeram_256x64      even 32-base words                  16.72 x 42.00
Reference, odd      fakeram_256x64      odd 32-base words                   16.72 x 42.00
==================  ==================  ==================================  ============

A sample cache word holds ``{valid, 15'b0, tag[15:0], position[31:0]}``, with
tag ``mid[23:8]``. A prefix-table word holds ``{lcp_hi, lcp_lo}``. One tag
serves both.

The reference caches are direct-mapped in 64 lines of 8 words (256 bases).
Line ``L = word >> 3`` has index ``L[5:0]`` and tag ``L[23:6]``. Its four
even words lie at addresses ``{L[5:0], 0..3}`` of the even bank and its four
odd words at the same addresses of the odd bank. A 32-base window that starts
at any base covers one even and one odd word, so both banks read it in one
cycle. The two words may lie in two lines, and both must hit. The line tags and
valid bits are flip-flops.

A lane invalidates both caches after every reset and whenever it is enabled
while idle: it writes valid = 0 into all 256 sample words and clears every line
valid bit. It takes no read until this is done. An SRAM holds random words at
power-up, and a new index may be loaded while the lanes are disabled, so a
stale or random word would otherwise hit.

A sample table of at most 255 ranks (``SA_COUNT`` up to 255) fits the sample
cache, each rank at its own index. After each invalidation such a table is
loaded whole, from the first miss on and while the lane holds a read, so that
its ranks never miss a second time and a loaded rank costs no waits. Ranks 1 to
``SA_COUNT`` are taken in order. The sample word of a rank is read in a cycle
in which S1 issues nothing and holds nothing, so under a full pipeline the load
advances only in those cycles, and a lane's first uses of ranks not yet loaded
can still miss. A rank that is valid, or whose index a miss entry is fetching,
is skipped. Any other rank takes a free miss entry as a sample miss does, but
only in a cycle without a miss in S4, while two more entries stay free and the
holder keeps no freed entry (section 3.5). Otherwise its word is read again
later. Its request goes after every pending miss request. Its fill is written
and completes as a miss's fill does, and no context waits for it. The lane is
not idle while such a fill is outstanding. A larger table is not loaded,
because its ranks share indices and a load would evict the samples that
searches use.

3.5 Misses and Fills
--------------------

The cache fill unit has eight entries. A sample miss takes one entry and sends
one request for the sample table entry of ``mid``, slot ``{entry, 0}``. A line
miss takes one entry and sends four requests, one for each 16-byte beat of the
line, slots ``{entry, 0..3}``. A step that misses two lines requests the first,
and its replay finds the second. The rules are listed below.

* Only one fill per sample index and one per line index is in flight. A miss
  whose index is busy sends nothing, and its context replays later. The index
  is judged busy at the cache lookup, so a fill that ends between a pass's
  lookup and its miss decision makes the pass send nothing and replay. The
  holder of the protection (below) replays in this way only for a fill of the
  index that it misses, or, when it finds no free entry, for a fill that frees
  one in the cycle of its decision. Other fills leave its decision standing.
* A miss that finds no free entry sends nothing and replays later. A context
  whose index is busy waits for that index's fill. One that finds no free
  entry or meets the protection waits for the next fill to complete. Only a
  pass that replays because a fill completed since its lookup stays ready.
  Each entry has one owner, the context whose miss took it.
* A line's valid bit is cleared when its entry is taken, before its first
  request is sent, and the tag is set and the owner woken only after all four
  beats are written.
* A sample fill writes tag and valid, and wakes its owner, after its one beat
  is written.
* One context at a time holds the protection: the first context that misses
  while nobody holds it. It protects the sample index of its step, and the line
  indices of its step once the step hits the sample. Until that step retires, a
  miss of another context that would replace them is refused and replays later.
  Every miss of a context other than the holder marks that context, whether the
  miss was refused, found its index busy or no free entry, replayed, or took an
  entry. The mark is cleared when the context's step retires. When the holder's
  step retires, the protection passes to the next marked context in round-robin
  order, which protects its indices from its next pass on. A holder whose miss
  finds no free entry takes the next entry that is freed, and until then no
  other context takes one. The protection breaks the cycle in which two
  contexts whose samples and lines share indices evict each other for ever. The
  handover keeps one context from taking the protection again and again while
  another waits, and the entry claim keeps the holder from waiting for an entry
  behind the other contexts. Marks are set on every miss because other
  contexts' refills can hold a context back without refusing it, by keeping its
  index busy, taking every freed entry or sending their requests ahead of its
  entry.
* Entries send their requests lowest entry first, but the entry that the
  holder waits for, its own or the one that fills its index, goes ahead of all
  others. Only a request already offered on ``miss_valid`` stays ahead of it.
  A context that is handed the protection while it waits for an entry has
  that entry go first from the handover on.

A marked context takes the protection after at most ``N - 1`` holders, where
``N`` is the number of active contexts. The holder's step then retires within a
bound in core cycles, which rests on two figures at the lane's ports: ``F``, the
longest time from a miss request taken (``miss_valid`` and ``miss_ready`` high)
to its fill beat, and ``M``, the longest time that ``miss_ready`` stays low
while ``miss_valid`` is high. The terms of the bound are listed below.

===========================  ===================  ====================================================
Term                         Core cycles at most  Reason
===========================  ===================  ====================================================
Issue wait ``W``             ``5N + 28``          Round-robin issue lets every other context pass
                                                  once (``N - 1``), and each fill beat takes one issue
                                                  slot. At most 32 beats are outstanding, and each of
                                                  the other passes can add one entry of 4 beats. The
                                                  sample preload takes an entry only in a cycle in
                                                  which no context waits to issue, so at most one
                                                  preload beat is among them.
Issue to miss decision       3                    S1 to S4.
Fill wait ``R``              ``5M + F + 8``       The awaited entry's 4 requests follow at most one
                                                  request already offered, so the last is taken within
                                                  ``5(M + 1)``. Its beat arrives within ``F``, and the
                                                  holder is ready 3 cycles later. With no entry free,
                                                  the first entry in request order completes within
                                                  the same time.
Waits in one step            9                    Three indices (the sample and two lines), each with
                                                  at most a fill of another context already in
                                                  flight, a wait for a free entry and its own fill.
                                                  Once filled, the index is protected and hits.
Miss decision to retirement  2                    S4 to S6.
===========================  ===================  ====================================================

A context that takes the protection holds it from a miss decision. One that
is handed the protection may still wait for an entry that it took before, so
its first miss decision as holder comes within ``R + W + 3`` cycles. Each wait
is followed by a replay to the next decision, so the holder's step retires
within ``H = 10 (R + W + 3) + 2 = 50N + 50M + 10F + 392`` core cycles of
taking the protection. A step that misses makes its first miss decision
within ``W + 3`` cycles, where it takes the protection or is marked, so every
step retires within ``W + 3 + N H`` core cycles.

In the cluster, ``M`` and ``F`` follow from the memory fabric's figures
(interface specification, section 5.1): a request is accepted within
``A = 8`` cycles of its offer and answered within ``L = 500`` cycles. A lane's
request waits in the spine behind at most ten others (seven lanes' capture
registers, the arbitration stage and the port register with its skid
register), so ``M <= 10A + 3 = 83`` and ``F <= 11A + L + 5 = 593``. With 12
contexts the holder's step retires within 11,072 core cycles (13.0 us), and
every step within 132,955 (156.4 us). The bound takes every wait at its
longest at once.

A fill and a lookup of the same SRAM are kept apart by a bubble from the issue
stage. Sample and prefix-table fills are written in the cycle in which their
bubble is in S1. Reference fills wait in a short buffer and are written in the
cycle in which their bubble is in S3. The lane accepts every fill beat.

3.6 Results
-----------

A search that ends writes its seed record, if any, into the result queue, and a
read that ends writes its end record and frees its context and read slot. A
context whose record finds the queue full waits in the draining state. The
records of one context enter the queue in order.

4. Cluster Top
==============

The top holds the units listed below. All of them sit in the spine.

===================  ====================  ================================================
Unit                 Clock                 Function
===================  ====================  ================================================
AHB-Lite slave       fabric_clk            Registers of the interface specification.
Read input           fabric_clk, core_clk  Beat counter marking headers, asynchronous FIFO.
Read dispatch        core_clk              Sends each read whole to an enabled lane with room.
Miss arbiter         core_clk              Round-robin over the lanes' miss requests, adds
                                           the lane to the tag, counts outstanding requests.
Fill return          core_clk              Registers responses at the port, decodes the lane
                                           and pipelines the beat to that lane's row.
Result collection    core_clk, fabric_clk  Round-robin over the lanes' result queues, sets
                                           the lane field, asynchronous FIFO to seed output.
PLL control          fabric_clk, ref_clk   PLL_CTRL by handshake into ``ref_clk`` registers,
                                           lock synchronized back.
Reset control        every domain          A reset synchronizer for each domain, the core
                                           hold on PLL changes, and the drain.
===================  ====================  ================================================

4.1 Planned Size
----------------

The requirements plan 15,000 cells at the top. The top as laid out holds
22,631 (run top-signoff-2), and its breakdown by class sets the planned size
at 23,000, listed below.

==============================  ======  ==================================================
Class                           Cells   Cause
==============================  ======  ==================================================
Flip-flops                       3,887  Registers of the RTL, scan flip-flops but for the
                                        12 of the reset synchronizers
Logic                            8,724  Combinational logic of the units; the result
                                        collection and the read input take 5,072
Repeaters on the lane buses      6,464  Buses broadcast to all eight lanes along the
                                        573 um spine (fill 2,151, configuration and status
                                        1,501, dispatch 1,234, result 1,157, miss 385)
Port buffers and repeaters       1,104  Buffers at the cluster's 610 pins and on their
                                        buses
Repeaters between registers        528  Long wires inside the spine
Hold buffers                     1,634  Mostly on the read inputs and lane buses, where
                                        the lanes' registers are clocked after the top's
Clock cells and ties               290  Clock trees of the three clocks, tie cells
==============================  ======  ==================================================

The plan of 15,000 left out the repeaters of the buses that reach all eight
lanes and the hold buffers. Balancing the lanes' registers to the
top's mean clock arrival was tried to cut the hold buffers, and gave 821 hold
buffers against 763 in that trial (run top-reshape-3), so it was not kept.

4.2 Memory Port Registers
-------------------------

The memory fabric port registers are fenced at the north edge of the spine,
below the fabric pins over lane 1 (section 7.2). The inputs' 765 ps count from
``core_clk_out`` at its pin, which follows the registers' clock by 75 to 80 ps
at the slow corner, so about 300 ps remain for the wire from the pin across
lane 1 and the register's setup. The response therefore takes one more
registered stage in the spine before it reaches the lanes of either row. No
combinational path runs from a memory port to a lane.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are listed below, with the names that the constraints create.

============  ============================  ==========  ================  ===================================
Clock         Source                        Period      Uncertainty       Drives
                                                        (setup / hold)
============  ============================  ==========  ================  ===================================
core_clk      PLL output ``u_pll/clk_out``  1.1765 ns   35 ps / 8 ps      Lanes, dispatch, miss arbiter,
                                                                          fill return, result collection
fabric_clk    port ``fabric_clk``           2.5 ns      75 ps / 8 ps      AHB-Lite, read input, seed output
ref_clk       port ``ref_clk``              10 ns       75 ps / 8 ps      PLL reference, PLL control
============  ============================  ==========  ================  ===================================

The three clocks are asynchronous in the functional mode. Every crossing goes
through a two-flop synchronizer, a Gray-coded asynchronous FIFO, or a handshake
whose data is held stable while the request crosses.

5.2 Resets
----------

The reset inputs and what each drops are given in the interface specification,
section 7. Functional flip-flops use synchronous resets, because no scan
flip-flop of the kit has an asynchronous one. Only the reset synchronizers use
asynchronous clears.

The count of outstanding memory requests survives every reset but the
power-on reset, and the drain after a core reset waits for it to reach zero.
A power-on reset clears the count while the memory fabric may still hold
requests from before it, so the count no longer tells when the last of them
has been answered. Two rules cover this. A response that finds the count at
zero leaves it at zero. After the power-on reset the core domain stays in
reset, and no request leaves, until no response has been accepted for 512
consecutive core cycles with ``mem_rsp_ready`` high. The fabric answers every
request within 500 such cycles (interface specification, section 5.1), and the
margin of 12 cycles covers the port register, which counts a response one
cycle late. Every response to a request from before the reset has therefore
arrived when the quiet time ends. The quiet time also follows every
power-up, and it adds 512 core cycles (0.6 us) to the time until
STATUS.core_ready rises.

5.3 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` ``test_mode`` forces
the PLL into bypass, so ``ref_clk`` reaches the core clock tree through the
PLL's 80 ps reference-to-output arc, and both ``ref_clk`` and ``fabric_clk``
shift at 10 ns. Every flip-flop but the reset synchronizers is on a scan chain,
and a chain holds flip-flops of one clock only. Clock gates are ICG cells
behind a wrapper, with their test enable held high in ``shift``.

Capture, with ``test_mode`` high and ``scan_en`` low, is no mode of its own.
The kit's scan flip-flop has a data check that does not depend on its scan
enable, and ``shift`` applies it with ``scan_en`` held high. ``shift``
therefore times every data input as a capture uses it, at the 10 ns period
with the core clock through the bypass. Its timing of the present layouts
judges the data input of every scan flip-flop, 8,599 in the lane and 3,875 at
the top. The capture paths that neither mode times are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Paths
     - Timing in the modes
     - Covered by
   * - ``scan_en`` to the scan enable pin of every flip-flop
     - Held constant in both. The flow alone bounds them at 5,000 ps and
       checks their hold to the core registers only.
     - The tester's rule (integration notes, section 5.2), asserted by the
       scan shift simulation of both levels
   * - Between fabric-clock registers and core- or reference-clock
       registers, in a capture that pulses both clocks
     - Asynchronous crossings in both, with setup bounded without clock
       latency and hold not checked
     - Captures that pulse one of the two clocks, or the receiving
       flip-flops taken as unknown (integration notes, section 5.2)
   * - Reset inputs to the domains, which ``test_mode`` hands straight to
       the registers
     - Setup bounded at 5,000 ps in ``shift``, hold not checked
     - The same rule as ``scan_en``
   * - ``test_mode`` to the PLL's bypass, the clock gates and the reset
       switches
     - Held constant in both
     - Changes only with ``por_rst_n`` low and the clocks stopped
       (integration notes, section 5.3)

``func`` covers every other capture path a second time. It times the paths
between registers of one clock at 1.1765 ns and 2.5 ns, on the same clock
trees below the PLL's output and from ``fabric_clk``. The bypass adds latency
only above ``u_pll/clk_out``, which every core register shares, so it changes
no skew between them, and a hold check does not depend on the period. The
paths between core and reference registers, which share ``ref_clk`` in
capture, are timed as synchronous paths in ``shift`` only.

6. PLL
======

The PLL is a black box from the clocking team, with views written from its
data. It measures 30 x 24 um and has its signal pins on its east face on M4 and
M5. Divider, enable and bypass are sampled on the reference clock with 200 ps
setup and 100 ps hold. The lock output is asynchronous. The delay from
reference to output clock is 80 ps. A 6 um ring around it stays free of cells
and of signal routing below M7. It is supplied from ``VDD_PLL``, its own
core-voltage net and bump, draws 5 mA and is never joined to ``VDD``.

7. Floorplan
============

7.1 Lane
--------

The lane is 133.920 um wide and 112.590 um tall (15,078 um2). Its width is 310
steps of 0.432 um, the pitch at which the 0.054 um placement site and the
vertical tracks of M3 (0.036 um) and M5 (0.048 um) line up, and its height is
417 rows of 0.27 um. The core stands 0.864 um in from the east and west edges
and 1.08 um in from the north and south edges, which leaves 409 rows and
14,598 um2.

The shape follows from the cluster's 2:1 outline (section 7.2). A cluster of
lanes w wide and h tall, with three plain channels of width c in each row, a
spine of height s and an edge margin e all round, is 4w + 3c + 2e wide and
2h + s + 2e tall. Twice the height equals the width when

.. code-block:: text

    w - h = (2s + 2e - 3c) / 4

With e = 2.16 um, channels of 11 um and a spine of 57 um, the lane must be
21.33 um wider than tall. The core must hold the routed lane's cells and taps
(about 5,150 um2 with the clock tree and hold buffers) and its five SRAMs
(2,819 um2) at 54% utilization, which takes about 14,700 um2. The outline of
310 steps by 417 rows is exactly 21.33 um wider than tall and comes closest to
that core.

The five SRAMs stand unturned in two columns with their pin edges facing the
logic. Each column starts at the core's north edge and the SRAMs keep 2 um
apart. Each lower edge is moved down onto a row boundary, and the router then
rounds it up to its 0.048 um grid, by 0.02 um at most. The west column holds
105.6 um of SRAMs and two gaps in a core 110.43 um tall, so the read buffer
ends 0.55 um above the core's south edge. The SRAMs are placed as the
following table gives (run lane-reshape-1).

=====================  ======  ======  ======  =================
SRAM                   Size    Column  Orient  Lower left (um)
=====================  ======  ======  ======  =================
Sample cache           256x64  west    MY      (0.864, 69.408)
Prefix-table cache     256x32  west    MY      (0.864, 25.392)
Read buffer            128x64  west    MY      (0.864, 1.632)
Reference cache, even  256x64  east    R0      (116.336, 69.408)
Reference cache, odd   256x64  east    R0      (116.336, 25.392)
=====================  ======  ======  ======  =================

The search pipeline runs between the columns, from the ports on the south edge
up past the caches and back. All 610 signal pins lie on the south edge between
the columns (19.58 to 114.34 um), alternating between M3 and M5 and grouped by
interface. The supply pins are the M6 straps (section 9). Signals are routed on
M1 to M6. Run lane-reshape-1 measured 52.4% utilization after placement and
54.8% on the routed lane, the difference being the clock tree and 2,072 hold
buffers.

7.2 Cluster
-----------

Lanes 0 to 3 form the north row (R0, pins facing south) and lanes 4 to 7 the
south row, mirrored (MX) on the same columns so that their pins face north.
The four columns stand at one pitch, so the six channels between neighbouring
lanes (0/1, 1/2, 2/3, 4/5, 5/6, 6/7) are equal. With lanes ``w`` wide and ``h``
tall, channels ``c``, an edge margin ``e`` and a spine ``s``, the die is
``4w + 3c + 2e`` wide and ``2h + s + 2e`` tall, and the 2:1 outline gives

.. code-block:: text

    s = 2w + 1.5c - 2h - e

The spine must hold, from the north row down, a 2 um gap that keeps the routes
to lane 0's pins open, the PLL with its 6 um ring (36 um), 1 um, the west pin
band of 17 um and 1 um, which is 57 um. With w = 133.920 um, h = 112.590 um and
e = 2.16 um this takes c >= 11.0 um. The lane origins must sit on the 0.432 um
grid of section 7.1, so ``c`` is a multiple of it, and 11.232 um (26 steps) is
the narrowest that serves. The north row is put on whole rows, which moves it
down by 0.108 um. The resulting figures are listed below.

=============================  ====================================================
Item                           Value
=============================  ====================================================
Die                            573.696 x 286.848 um, 164,564 um2 (limit 168,000)
Channels, all six              11.232 um (limit 12 um)
Edge margins                   2.16 um west, east and south, 2.268 um north
Spine                          57.24 um, y = 114.75 to 171.99 um
PLL                            (6.000, 139.968) um, R0
PLL ring                       (0, 133.968) to (42, 169.968) um, 2.02 um below the
                               north row
West pin band                  y = 115.97 to 132.97 um
Fabric band                    x = 233.232 to 281.232 um, over the east end of lane 1
Port register fence            (234.232, 159.99) to (280.232, 171.99) um
=============================  ====================================================

The channels hold no cell rows and carry wires only. The rows that the lanes'
1 um halo left in them drew the memory fabric's port buffers halfway up the
lane 1/2 channel, and the wires to them crowded the die's edge above lane 1
(134 gcell edges over capacity at placement, against 15 without the rows, run
top-reshape-1). The spine's logic fills 9.4% of its rows, so the spine has
free space, most of it at its east end. The floorplan check measures the
channels and the strips that are clear along a whole lane side, which are
the edge margins and 1.08 um towards the spine.

The memory fabric pins and ``core_clk_out`` stand on the north edge above the
east end of lane 1, each on an M7 track between the lane's supply straps and
two tracks from the next. Their wires run straight down over lane 1 on M7,
where the straps at 2.7 um leave about 30 tracks between each pair, to the
port registers, which are fenced at the spine's north edge under the pins.
``core_clk_out`` leaves the port registers' leaf of the tree through one buffer
in the spine below its pin, so its wire crosses the lane beside the data.

This arrangement was chosen over port registers in the lane 1/2 channel for
the port timing. The fabric times both directions at the pins against
``core_clk_out`` (interface specification, section 5.4). An output's wire over
the lane is matched by the clock's, so its window is set by the registers'
clock-to-output time against the clock buffer wherever the registers stand.
An input pays the crossing twice, in the clock and in the data: at the slow
corner ``core_clk_out`` reaches its pin 75 to 80 ps after the port registers'
clock, and a response bit takes 163 ps from its pin to its register. The
budget of 765 ps and the 35 ps of setup uncertainty leave 376 ps of the
period, and the worst response input keeps 87 ps of it (run top-reshape-3).
Registers in the channel would have given the inputs most of the crossing
back, which they do not need. The same delay of ``core_clk_out`` gives every
input at least 47 ps of hold at the fast corner without a hold buffer. Placed
in the spine, the registers stand next to the arbiter and the fill return
logic that they serve, and the channel stays a plain one that carries wires
only.

The read input, AHB-Lite, reset and test pins lie on the west edge below the
PLL and the seed output pins on the east edge at the spine. The top routes
signals on M2 to M7.

The figures of run top-reshape-3 at each stage are given below, each corner
timed in a session of its own (``make cluster-report``), with the lane's views
from its final placement (an estimate until the lane is signed off). The
placement figures use ideal clocks, and hold there is the 8 ps of uncertainty
before the tree. Slacks are in ps.

=====================  ==========  ==========  ==========  ==========
Figure                 Placement   Clock tree  Global      Final
                                               route
=====================  ==========  ==========  ==========  ==========
Setup, slow            64.5        8.8         18.2        30.9
Hold, slow             -8.0        44.8        53.6        37.7
Setup, fast            181.6       152.1       172.4       198.5
Hold, fast             -8.0        18.8        14.6        13.7
mem_* input setup      66.9        25.2        47.8        71.6
mem_* input hold       64.2        82.9        59.3        47.2
mem_* output setup     123.0       122.7       162.4       143.2
mem_* output hold      109.0       61.2        27.7        37.9
Cells                  20,002      20,845      21,556      21,556
Hold buffers           0           523         763         763
=====================  ==========  ==========  ==========  ==========

The port figures are the worse corner of each: input setup and output setup
at the slow corner, input and output hold at the fast one. The global route
left 1 gcell edge over capacity at placement and 32 tracks over after the
repairs, and the detailed route ended with no violation. Run top-reshape-1
differed in one point. The repair after global routing counted the memory
fabric inputs as short of its 20 ps hold margin, although the one traced had
68 ps of hold slack at the fast corner, and put one to four buffers on 136 of
the 137 inputs (373 in all). The inputs' setup at the slow corner fell to
37 ps. Their nets are now
held from repair from the clock tree to the end of global routing, which gave
812 hold buffers in place of 1,200 (run top-reshape-2). Run top-reshape-3 adds
the clock uncertainty on ``core_clk_out``. The sign-off's slack and clocks
checks, run alone on its final layout, passed with 14 ps of setup (a scan
output's path from lane 6) and 17 ps of hold, and at the memory fabric port
with 70 ps of input setup, 48 ps of input hold and 36 ps of output hold. The
other sign-off checks were not run on it.

The floorplan check (``make cluster-check``) passes on run top-reshape-3. On
the layout of commit 0246305, rebuilt by ``make cluster-check-old``, it fails
on the channels 1/2 and 5/6 (56.16 um each) and on the port registers, which
stood in that channel outside the spine. The target check of the final
layouts (``make own-targets``) measures the same six channels from the DEF. It
reads 11.232 um for each on the layout of run top-signoff-2, and fails on the
channels 1/2 and 5/6 (56.160 um) of the routed layout of run top-signoff-1.

8. Clock Trees
==============

The lane's tree is one tree of LVT BUFx12-class buffers from ``clk``, priced
on M5 and bounded to 30 ps of skew. Its 182 clock gates are sinks of the trunk,
and the builder balances the registers behind them against the ungated ones.
The SRAM clock pins are taken off the root before the tree is built and each
gets its own leaf buffer from an ungated branch afterwards, so that the SRAMs
are clocked with the registers and not on a macro tree of their own. The
constraints are read again after the tree, so that the port budgets count from
its mean arrival.

At the top, ``core_clk`` starts at ``u_pll/clk_out`` and reaches the top's core
registers and the lanes' ``clk`` pins. The builder takes the lanes' insertion
delay from their views and drives their pins early, so that the lanes'
flip-flops are clocked within 36 to 73 ps of the mean of the top's registers
(run top-route-1). ``core_clk_out`` leaves through one buffer from the leaf
that clocks the memory port registers. ``fabric_clk`` and ``ref_clk`` have trees
of their own from their ports, and in ``shift`` ``ref_clk`` reaches the core tree
through the PLL's bypass arc.

9. Power Grid
=============

The lane's grid has M1 and M2 rails, M5 straps at a 2.7 um pitch, which also
cross the SRAMs to reach their M4 supply pins, and M6 straps at 5.4 um, which
are the lane's power pins. The M5 pitch sets the lane's drop, which lies in
the rails between two straps: at 5.4 um the VSS drop was 0.509%, over the
lane's 0.5% share, and at 2.7 um it was 0.242% (run lane-route-2). The
reshaped lane of section 7.1 drops 0.220% on VDD and 0.217% on VSS (run
lane-signoff-2).

The top's grid has rails and M5 straps in the spine, and a mesh of 1.6 um
straps on M8 and M9 at 6.4 um, joined to the lanes' M6 pins through M7 straps
and to the spine by via stacks. Over the lanes, VDD and VSS M7 straps of
0.544 um alternate every 2.7 um. At twice that pitch the lanes' narrow M6 pins
carried half of the drop at the lanes. The cut pitches of the M6 to M7 and M8
to M9 connections follow the kit's via spacing rules. The bump array feeds the
mesh: ``VDD`` and ``VSS`` bumps stand in a checkerboard at 36 um with 16 um
pads. A pad joins each M9 strap of its net that it covers along the whole
16 um, so the sign-off takes a row of feed points one strap width apart along
each such strap.
``VDD_PLL`` has its own bump over the PLL and its own M7 to M9 straps, which
reach only the PLL's supply pin. The PLL shares ``VSS``.

The static drop limit of 2% a rail is shared: 0.5% inside the lane and 1.5%
at the top. The 256x64 SRAMs count 2.5 mW each, the smaller ones 1.5 mW, and
the PLL 3.5 mW (5 mA at 0.7 V). Every figure that involves an SRAM rests on its
typical-only view and is an estimate.
