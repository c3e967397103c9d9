=====================================
SMEM Seeding Cluster: Port Interface
=====================================

1. Overview
===========

The cluster ``smem_cluster`` takes short reads on a 128-bit stream, searches
every read in one of its eight lanes and returns seed records on a second
128-bit stream. Index data and reference words are fetched from the memory
fabric through a tagged request and response port. Software configures the
cluster over AHB-Lite. The lane partition ``smem_lane`` has its own port list
in section 9, which the lane testbench drives directly.

All data buses are little-endian: bit 0 is the least significant bit. A base is
a 2-bit code (A = 0, C = 1, G = 2, T = 3). Base ``i`` of a packed group of bases
occupies bits ``[2i+1:2i]``.

2. Cluster Ports
================

The cluster's ports are listed below. Directions are seen from the cluster.

=====================  =====  =====  ============  ====================================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  ====================================================
``ref_clk``            in     1      --            PLL reference, 100 MHz; scan shift clock of the core
``fabric_clk``         in     1      --            Fabric clock, 400 MHz, asynchronous to the core
``por_rst_n``          in     1      async         Power-on reset, active low (section 7)
``fabric_rst_n``       in     1      async         Cluster reset, active low (section 7)
``core_rst_n``         in     1      async         Core-domain reset, active low (section 7)
``read_in_valid``      in     1      fabric_clk    Read beat valid
``read_in_ready``      out    1      fabric_clk    Read beat accepted when high with valid
``read_in_data``       in     128    fabric_clk    Read beat (section 3)
``seed_out_valid``     out    1      fabric_clk    Seed record valid
``seed_out_ready``     in     1      fabric_clk    Seed record taken when high with valid
``seed_out_data``      out    128    fabric_clk    Seed record (section 4)
``core_clk_out``       out    1      --            Forwarded core clock for the memory fabric (section 5.4)
``mem_req_valid``      out    1      core_clk_out  Memory request valid
``mem_req_ready``      in     1      core_clk_out  Memory request accepted when high with valid
``mem_req_data``       out    48     core_clk_out  ``{tag[7:0], address[39:0]}``
``mem_rsp_valid``      in     1      core_clk_out  Memory response valid
``mem_rsp_ready``      out    1      core_clk_out  Response accepted when high with valid
``mem_rsp_data``       in     136    core_clk_out  ``{tag[7:0], data[127:0]}``
``ahb_hsel``           in     1      fabric_clk    AHB-Lite slave select
``ahb_haddr``          in     32     fabric_clk    Address
``ahb_htrans``         in     2      fabric_clk    Transfer type
``ahb_hwrite``         in     1      fabric_clk    Write
``ahb_hsize``          in     3      fabric_clk    Size; only 32-bit transfers are legal
``ahb_hburst``         in     3      fabric_clk    Burst type; not decoded
``ahb_hprot``          in     4      fabric_clk    Protection; not decoded
``ahb_hmastlock``      in     1      fabric_clk    Locked transfer; not decoded
``ahb_hready``         in     1      fabric_clk    Previous transfer complete
``ahb_hwdata``         in     32     fabric_clk    Write data
``ahb_hrdata``         out    32     fabric_clk    Read data
``ahb_hreadyout``      out    1      fabric_clk    Slave ready
``ahb_hresp``          out    1      fabric_clk    0 OKAY, 1 ERROR
``scan_en``            in     1      --            Scan shift enable
``test_mode``          in     1      --            Test mode; forces the PLL into bypass
``scan_in``            in     20     --            Scan chain inputs (section 8)
``scan_out``           out    20     --            Scan chain outputs (section 8)
=====================  =====  =====  ============  ====================================================

The memory fabric ports are timed at the cluster's pins against the rising
edge of ``core_clk_out`` at its pin (section 5.4), not against the core clock
inside the cluster. The supplies ``VDD``, ``VSS`` and ``VDD_PLL`` are bumps on
M9 and have no RTL port.

All valid and ready pairs follow the usual rule: a transfer takes place on a
rising clock edge at which both are high, and a source that has raised valid
holds valid and data unchanged until the transfer.

3. Reads In
===========

3.1 Beat Format
---------------

A read is one header beat followed by ``ceil(length / 64)`` data beats. The
header beat is given below.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[15:0]      read_id      Returned unchanged in every record of the read
[24:16]     length       Bases in the read, 1 to 256
[127:25]    --           Ignored
==========  ===========  ==================================================

A length field of 0 gives a read with no bases and no data beats. A length
field above 256 is taken as 256, so four data beats follow. Data beat ``k``
holds bases ``64k`` to ``64k+63``, base ``64k+i`` in bits ``[2i+1:2i]``.
Bases beyond the length in the last data beat are ignored.

3.2 Flow Control
----------------

``read_in_ready`` is low while any domain behind the port is in reset, while
the core domain drains memory responses after a reset (section 7.3), while the
configuration has not reached the core after a reset (section 6.3), and while
the read input FIFO is full. Reads are accepted while every lane is disabled.
They wait in the FIFO and the dispatcher until a lane is enabled.

3.3 Dispatch
------------

Reads are dispatched in arrival order. Each read goes whole to one enabled
lane that has a free read slot. Which lane takes a read is free, and the lane
number is reported in every record (section 4).

4. Seeds Out
============

4.1 Record Format
-----------------

Every record is 128 bits. A read gives zero or more seed records followed by
exactly one end record.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[31:0]      position     Seed: reference position of the match. End: 0
[40:32]     length       Seed: match length. End: read length
[47:41]     --           0
[55:48]     query_pos    Seed: first query base of the match. End: 0
[63:56]     --           0
[79:64]     read_id      From the read's header
[95:80]     steps        Seed: 0. End: search steps spent on the read,
                         saturating at 65,535
[98:96]     lane         Lane that searched the read
[125:99]    --           0
[126]       reseed       Seed found by a reseed search (specification 2.4)
[127]       end          1 for the end record
==========  ===========  ==================================================

4.2 Order
---------

The records of one read leave in the order in which the lane found them,
which is non-decreasing search start (specification 2.4), with the end
record last. Records of different reads interleave in any order. Every record of a
read that is not dropped by a reset (section 7) leaves exactly once.

5. Memory Fabric Port
=====================

5.1 Requests and Responses
--------------------------

A request asks for one 16-byte beat at a 16-byte aligned byte address. The tag
is ``{lane[2:0], slot[4:0]}``. Every request is answered by exactly one
response carrying the same tag and the 16 bytes at that address. Responses may
return in any order.

The cluster relies on the two timing figures of the fabric listed below. Both
count cycles of ``core_clk_out``.

========================  ==========  ==============================================================
Figure                    Limit       Measured
========================  ==========  ==============================================================
Request acceptance        8 cycles    From the first cycle in which a request is offered on
                                      ``mem_req_valid`` to the cycle in which ``mem_req_ready`` takes it
Response latency          500 cycles  From the acceptance of a request to its response, counting only
                                      cycles in which ``mem_rsp_ready`` is high
========================  ==========  ==============================================================

The response latency sets the quiet time after a power-on reset (section 7.3).
Both figures bound the time in which a lane's protected search step retires
(specification, section 3.5).

============  =========  ============================================================
Field         Bits       Meaning
============  =========  ============================================================
address       [39:0]     Byte address, bits [3:0] always 0
tag           [47:40]    Lane and miss slot
data          [127:0]    Response beat, byte ``a`` of the beat in bits ``[8a+7:8a]``
tag           [135:128]  Response tag, as sent
============  =========  ============================================================

No two requests that are outstanding at the same time carry the same tag.

5.2 Response Acceptance
-----------------------

``mem_rsp_ready`` rises once ``por_rst_n`` and ``fabric_rst_n`` have been
released and the PLL has locked for the first time (or been set to bypass). It
rises at most 11 ``ref_clk`` cycles and 2 core cycles after the later of the
two releases, or at most 4 ``ref_clk`` cycles and 2 core cycles after the PLL
first asserts lock, whichever is later. It then stays high until ``por_rst_n``
is asserted again, through cluster resets, core resets and PLL changes, so the
response channel never backs up into the fabric. The cluster counts outstanding
requests. The count is cleared by ``por_rst_n`` alone. A response that arrives
while the core domain is in reset or draining (section 7.3) is accepted and
discarded.

5.3 Memory Image
----------------

The memory holds two tables, whose byte bases are set by the registers
SAMPLE_BASE and REF_BASE (section 6). The sample table has one 16-byte entry
for each rank ``1`` to ``n`` of the sampled suffix array, where ``n`` is
SA_COUNT. Entry ``r`` lies at ``SAMPLE_BASE + 16 r`` and is laid out as below.
Entry 0 is never read.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[31:0]      position     Reference position of the suffix of rank ``r``
[47:32]     lcp_lo       Common prefix of this suffix and the suffix at the
                         lower bound of its search interval (specification 2.3)
[63:48]     lcp_hi       Common prefix with the suffix at the upper bound
[127:64]    --           Ignored
==========  ===========  ==================================================

The reference is stored at two bits a base. Reference word ``w`` (bases
``32w`` to ``32w+31``) is 8 bytes at ``REF_BASE + 8w``, so a 16-byte beat holds
one even word in bits [63:0] and the next odd word in bits [127:64]. Bases past
the reference's end read as A, and the memory must hold the padding up to the
end of the last 64-byte line that a search can touch. A compare can start 256
bases past a sampled position and reads two words from there, so this is 319
bases past the last indexed position. Both base addresses must be multiples of
16 bytes.

5.4 Forwarded Core Clock
------------------------

``core_clk_out`` carries the core clock to the memory fabric. The fabric
samples ``mem_req_valid``, ``mem_req_data`` and ``mem_rsp_ready`` and launches
``mem_req_ready``, ``mem_rsp_valid`` and ``mem_rsp_data`` on its rising edge
at the cluster's pin. Every port of the interface is timed at the pins against
that edge, whatever the delay of ``core_clk_out`` behind the core clock inside
the cluster. The windows are listed below, in ps after a rising edge of
``core_clk_out`` at its pin, with the next edge 1,176.5 ps later.

=============================================  =========  ==============  =============
Ports                                          Launched   Earliest        Settled by
                                               by         change
=============================================  =========  ==============  =============
``mem_req_valid``, ``mem_req_data``,           cluster    0               411.5
``mem_rsp_ready``
``mem_req_ready``, ``mem_rsp_valid``,          fabric     0               765
``mem_rsp_data``
=============================================  =========  ==============  =============

The cluster's outputs settle within 411.5 ps of the edge that launches them,
which leaves the fabric 765 ps to the next edge, and they hold their value
until after the next edge. The fabric's outputs may change from the edge on and
must settle within 765 ps, and the cluster samples them at the next edge. The
cluster meets its windows with 35 ps of setup and 8 ps of hold uncertainty in
hand, at both the slow and the fast corner. In scan shift (section 8) the
clock runs at 10 ns, and each side takes half of the period.

``core_clk_out`` follows the PLL: it stops while the PLL relocks after a change
of PLL_CTRL, and it carries ``ref_clk`` in bypass. The core domain is in reset
whenever the clock is not valid (section 7), so no request is outstanding from
a new clock phase except those counted by the outstanding count.

6. AHB-Lite Registers
=====================

6.1 Access Rules
----------------

Only 32-bit transfers (HSIZE = 2) are legal. Any other size gives a two-cycle
ERROR response and no effect. Transfers take no wait states. IDLE and BUSY
transfers get OKAY with no effect. Reads of unmapped addresses return 0, and
writes to unmapped or read-only addresses are ignored, both with OKAY.

The registers are in reset from the assertion of ``fabric_rst_n`` or
``por_rst_n`` until the second ``fabric_clk`` edge after the later release.
The bus can give an address phase then, behind another slave's transfer, and
the slave takes it: every transfer whose address phase falls in that time, the
first and second edges after the release included, gets the two-cycle ERROR
response and has no effect. ``ahb_hreadyout`` is high while no transfer is in
progress, in reset too. Transfers from the third edge after the release on are
performed. A data phase that ends at the first edge after the assertion
completes, and a write in it is overridden by the reset. The configuration registers (marked C) can be written
only while CTRL.lane_enable is 0. A write to one of them while any lane is
enabled gets an ERROR response and leaves the register unchanged.

6.2 Register Map
----------------

The registers are listed below. Offsets are of ``ahb_haddr[11:0]``, and bits
[31:12] are not decoded.

======  ===============  ====  ===========  ==================================================
Offset  Name             Type  Reset        Fields
======  ===============  ====  ===========  ==================================================
0x000   ID               RO    0x534D454D   Constant
0x004   CTRL             RW    0            [7:0] lane_enable, one bit a lane
0x008   STATUS           RO    --           [7:0] lane_idle, [8] pll_lock, [9] core_ready,
                                            [10] cfg_pending, [11] snapshot_busy
0x00C   SAMPLE_BASE_LO   C     0            Sample table byte address [31:0]
0x010   SAMPLE_BASE_HI   C     0            [7:0] sample table byte address [39:32]
0x014   REF_BASE_LO      C     0            Reference byte address [31:0]
0x018   REF_BASE_HI      C     0            [7:0] reference byte address [39:32]
0x01C   SA_COUNT         C     0            [23:0] ranks in the sample table, ``n``
0x020   SEED_CFG         C     0x0000_0013  [8:0] min_seed_len, [24:16] reseed_len (0: none)
0x024   CONTEXT_LIMIT    C     12           [3:0] active contexts a lane, 1 to 12
0x028   PLL_CTRL         RW    0x0000_0111  [5:0] divider, 1 to 17; [8] enable, [9] bypass
0x02C   SNAPSHOT         WO    --           Any write takes a snapshot of the counters; reads 0
0x030   CYCLE_COUNT      RO    0            Core clock cycles at the last snapshot
0x034   PLL_EVENTS       RW    0            [0] lock_lost, [7:4] loss_count (section 6.6)
0x040   STEP_COUNT0      RO    0            Steps retired by lane 0 at the last snapshot
...     ...              RO    0            One register a lane
0x05C   STEP_COUNT7      RO    0            Steps retired by lane 7 at the last snapshot
======  ===============  ====  ===========  ==================================================

Unused bits read 0. Software writes a PLL_CTRL divider of 1 to 17: the PLL
never locks at 0, so the core domain stays in reset, and above 17 the core
clock passes the 850 MHz at which the core is timed. CONTEXT_LIMIT keeps bits
[3:0] of a write and reads them back as written. The copy sent to the core
takes the values 0 and 13 to 15 as 12, so a read does not show the limit in
use.
STATUS.lane_idle bit ``i`` is high when lane ``i`` holds no read and no search
and no fill of its sample preload is outstanding (specification 3.4).
STATUS.core_ready is high when the core domain is out of reset, has drained
outstanding responses and holds the latest configuration.

6.3 Configuration Transfer
--------------------------

The core domain keeps its own copy of CTRL and the configuration registers.
A write to CTRL or to a configuration register marks the copy stale
(STATUS.cfg_pending) and the fabric side sends all of them together by a
handshake whose data is held stable while the request crosses. The core side
applies a copy that changes any field other than lane_enable only when every
lane is idle. A copy that changes lane_enable alone applies at once. After
every reset of the core domain the fabric side sends the whole copy again
before ``read_in_ready`` rises.

A lane that is disabled takes no new read and finishes the reads it holds. A
lane is idle once it holds no read. A lane invalidates its caches after every
reset and whenever it is enabled while idle (specification 3.4).

The software sequence for a new index is: write CTRL = 0, wait for STATUS
lane_idle = 0xFF and cfg_pending = 0, write the configuration registers, then
write CTRL with the lanes to enable.

6.4 Counter Snapshot
--------------------

A write to SNAPSHOT sets STATUS.snapshot_busy. The core side captures the
free-running core cycle counter and all eight lane step counters in one core
cycle, and snapshot_busy falls once the values can be read. A write to
SNAPSHOT while snapshot_busy is high is ignored. The counters are 32 bits,
wrap, and are cleared by every reset of the core domain. A lane's step counter
counts every search step that the lane retires (specification 2.5).

6.5 PLL Control
---------------

The PLL's output is ``ref_clk * divider / 2``, so the reset value of 17 gives
850 MHz from 100 MHz. PLL_CTRL is copied into ``ref_clk`` registers that drive
the PLL. From a write to PLL_CTRL that changes any field until the PLL locks
again with the new setting (or is in bypass), the core domain is held in reset
(section 7). A write to PLL_CTRL is accepted in any state.

PLL_CTRL reads back the last value written, and a write that changes no field
has no effect. A write while an earlier change is still crossing to the
``ref_clk`` registers, or while the PLL relocks, is taken at once. When the
earlier handshake has completed, the latest value written is sent, so a value
overwritten before it was sent never reaches the PLL, and the core domain
stays in reset until the PLL has locked with the last setting. STATUS.pll_lock
is the PLL's lock output synchronized to ``fabric_clk`` and can still read 1
for several ``ref_clk`` cycles after a write. STATUS.core_ready shows the end
of a change. A STATUS read in the transfer right after the write can still
return 1, and later reads return 0 until the core domain runs on the new
setting and holds its configuration again.

6.6 Lock-Loss Events
--------------------

PLL_EVENTS records each loss of lock that holds the core domain in reset.
Such a hold drops every read in flight without an end record (section 7.2),
while STATUS.pll_lock and STATUS.core_ready recover by themselves, so the
register keeps a lasting sign of it for software.

An event is a rise of the lock-loss term below. The term is the part of the
core hold that a loss of lock alone causes, and it is true while all of its
conditions hold.

=====================================  ==========================================
Condition                              Source
=====================================  ==========================================
Lock low                               PLL ``lock`` output
PLL enabled and not in bypass          PLL_CTRL as the ``ref_clk`` registers hold it,
                                       and ``test_mode``, which forces bypass
No PLL_CTRL change crossing            Fabric side of the PLL handshake, from the
                                       ``fabric_clk`` edge that ends the write's data
                                       phase
No relock pending                      ``ref_clk`` side of the PLL handshake
``test_mode`` low                      Port
``por_rst_n`` and ``fabric_rst_n``     Ports, and the fabric and ``ref_clk``
released                               domains' reset synchronizers
=====================================  ==========================================

The fields of the register are given below.

===============  ==========  ============================================================
Bits             Field       Meaning
===============  ==========  ============================================================
[0]              lock_lost   Set by every event
[7:4]            loss_count  Events counted, saturating at 15
[31:8], [3:1]    --          Read 0, writes ignored
===============  ==========  ============================================================

A write to PLL_EVENTS subtracts its bits [7:4] from loss_count, stopping at 0,
and clears lock_lost where bit 0 is set and loss_count is then 0. Software
therefore writes back the value that it read, and an event counted after the
read stays counted. An event in the cycle of a write is counted after the
subtraction, so it leaves lock_lost set and loss_count at least 1.

A hold counts once however long lock stays low. The term clears a capture
flip-flop pair on ``fabric_clk`` asynchronously, and the pair stays cleared
until two ``fabric_clk`` edges after the term falls, so a low pulse of lock
that is shorter than a clock period is kept. The core hold takes the same
pulse through a synchronizer of the same cell and clear, so a pulse that holds
the core is counted. The pair's output then crosses through a two-flop
synchronizer, and the register takes the event there. An event shows in the
register within four ``fabric_clk`` cycles (10 ns) of its rise.

Two holds separated by a short time with the term low can merge. A gap
shorter than one ``fabric_clk`` period (2.5 ns) always counts once, because
the capture pair is still cleared when the second hold starts. A gap of five
periods (12.5 ns) or more always counts twice. Between the two, either
outcome is allowed. The outcome of the other cases is given below.

=====================================================  =======================================================
Case                                                   Outcome
=====================================================  =======================================================
Loss of lock while the PLL is locked, enabled and      Counted, once per hold
out of bypass
``core_rst_n`` asserted, or a loss of lock while it    ``core_rst_n`` sets nothing. A loss of lock while it
is asserted                                            is asserted is counted. The register keeps its value.
``fabric_rst_n`` or ``por_rst_n`` asserted             Register cleared, and it stays clear until the release
                                                       has reached the ``ref_clk`` domain. A loss of lock
                                                       during the reset is not counted.
A reset pulse during a loss of lock                    Register cleared. The reset restarts the PLL handshake,
                                                       whose relock ends only with lock high, so the loss
                                                       that was under way is not counted again.
A PLL_CTRL write that changes a field, and its relock  Not counted. The term is low from the write until the
                                                       relock ends.
Lock falls during a relock and is still low when the   Counted once, at the end of the relock, although the
relock ends                                            core had not left reset
Bypass, set by PLL_CTRL or by ``test_mode``            Not counted
``test_mode`` and scan shift                           Not counted. The register's flip-flops are on chain 18
                                                       and shift like every other register, so the register
                                                       must be reset after a test. ``test_mode`` falling
                                                       without a reset ends the bypass, and the PLL's loss of
                                                       lock that follows can be counted.
A read of PLL_EVENTS while an event is counted         Returns the value before or after the event
A write of PLL_EVENTS in the cycle of an event         The event is counted after the subtraction. The cycle
                                                       in which an event is taken is not fixed against the
                                                       write, so an event near it may also be counted in the
                                                       cycle before, ahead of the subtraction
=====================================================  =======================================================

The hold itself and the recovery of the core leave the register as it is, so
it can be read once the core has recovered. 0x034 was unmapped before change
order 1 (section 11), and a read of it returned 0.

7. Resets
=========

7.1 Reset Inputs
----------------

The three reset inputs are asserted asynchronously and released synchronously
to each domain by the domain's own synchronizer. Their scope is listed below.

================  ========================================================================
Reset             Resets
================  ========================================================================
``por_rst_n``     Everything, the outstanding request count included. Asserted at power-up
                  together with ``fabric_rst_n``, and may also be asserted alone at any time.
``fabric_rst_n``  The cluster: fabric domain (registers, read input, seed output),
                  ``ref_clk`` domain (PLL control) and core domain. Not the outstanding count.
``core_rst_n``    The core domain alone: lanes, dispatch, miss arbiter, fill return,
                  result collection and the core copy of the configuration.
================  ========================================================================

The core domain is also held in reset while the PLL is neither locked nor in
bypass, and from a change of PLL_CTRL until the PLL locks again. Every such
hold acts as a core reset alone.

A reset pulse of any width is taken in full. The fabric side of a core
reset leaves it only after two core clock edges have seen the reset, so the
core halves of the two FIFOs are cleared before the fabric halves read their
pointers. At the bypass clock of 10 ns this holds the fabric side up to 20 ns
longer than the pulse.

7.2 Reads and Seeds Dropped
---------------------------

A reset of the core domain, alone or as part of the cluster reset, flushes both
sides of the read input and seed output FIFOs. The outcome is given below.

=====================================================  =======================================================
Item                                                   Outcome
=====================================================  =======================================================
Read whose header was accepted before the reset        Dropped; no end record is sent
Seed records already taken on ``seed_out``             Stay valid
Seed and end records not yet taken on ``seed_out``     Dropped
Beats of a cut-off read arriving after the reset       Discarded up to the next header
CTRL.lane_enable and every other register but STATUS   Kept on a core reset alone
Core copy of CTRL.lane_enable and type C registers     Cleared, so every lane is disabled, then sent again
                                                       (section 6.3)
STATUS.cfg_pending and STATUS.core_ready               1 and 0 until the copy has been applied
=====================================================  =======================================================

After a core reset alone, the first beat accepted on ``read_in`` is taken as a
header only if the fabric side counted it as one. The fabric side keeps its
beat count through a core reset alone, so the remaining beats of a read that
was being written are discarded, and the next header starts a new read. A
cluster reset also clears the fabric side's beat count, so the first beat after
it is a header.

7.3 Drain After a Reset
-----------------------

After any reset of the core domain, the cluster sends no memory request and
keeps every lane in reset until the outstanding count is zero. Responses that
arrive meanwhile are discarded, and the fill return registers are cleared by
the core reset, so no response from before the reset reaches a lane. Then the configuration is sent again (section
6.3), and ``read_in_ready`` rises once it has been applied.

The power-on reset clears the outstanding count, while the fabric can still
hold requests from before it. After ``por_rst_n`` is released the cluster
therefore also waits until no response has been accepted for 512 consecutive
core cycles with ``mem_rsp_ready`` high. That is longer than the fabric's
response latency (section 5.1), so by then every request from before the reset
has been answered. The outcome of ``por_rst_n`` asserted in mid-traffic is
given below.

=====================================================  =======================================================
Item                                                   Outcome
=====================================================  =======================================================
Reads and seed records in flight                       As for a cluster reset (section 7.2)
Registers                                              Back to their reset values
Response offered while ``por_rst_n`` is asserted       Not accepted, because ``mem_rsp_ready`` is low
                                                       (section 7.4)
Response to a request from before the reset            Accepted and discarded, and the outstanding count
                                                       stays at zero
First memory request after the reset                   Not before 512 consecutive core cycles without a
                                                       response, counted from the rise of ``mem_rsp_ready``
                                                       and restarted by every response accepted
``read_in_ready`` and STATUS.core_ready                Low until that quiet time has passed and the
                                                       configuration has been applied
=====================================================  =======================================================

The quiet time follows every release of ``por_rst_n``, at power-up too. The
lanes then leave reset and clear their caches before their first request
(specification, section 3.4).

7.4 Ports During Reset
----------------------

While the logic behind a port is in reset the port accepts no transfer and
offers none: ``read_in_ready``, ``seed_out_valid`` and ``mem_req_valid`` are
low, and an AHB-Lite transfer gets the ERROR response (section 6.1).
``mem_rsp_ready`` is low only from the assertion of ``por_rst_n`` until it
rises once as given in section 5.2, for a pulse of any width.

8. Test
=======

``test_mode`` forces the PLL into bypass, so ``ref_clk`` clocks the core
domain, and hands the reset inputs straight to each domain. With ``scan_en``
high, every flip-flop shifts but the reset synchronizers and the two flip-flops
of the lock-loss capture (section 6.6), which have asynchronous clears and no
scan twin in the kit. The chains are listed
below. Chains 0 to 15 run through the lanes, two a lane, and hold core-clock
flip-flops only.

========  ================================  ============
Chain     Flip-flops                        Clock
========  ================================  ============
0 to 15   Lane ``k``'s chain ``j`` is       core_clk
          chain ``2k + j``
16, 17    Top core-domain flip-flops        core_clk
18        Fabric-domain flip-flops          fabric_clk
19        PLL control flip-flops            ref_clk
========  ================================  ============

In functional mode ``scan_en`` and ``test_mode`` are held low.

9. Lane Ports
=============

9.1 Port List
-------------

The lane's ports are listed below. All are synchronous to ``clk``. Every output
is driven by a flip-flop and every input is captured by a flip-flop after at
most a few gates, so that the top's wires to the far lane have a full cycle.

======================  =====  =====  ======================================================
Port                    Dir    Width  Function
======================  =====  =====  ======================================================
``clk``                 in     1      Core clock
``rst_n``               in     1      Synchronous reset, active low, registered inside
``scan_en``             in     1      Scan shift enable
``test_mode``           in     1      Test mode, clock gates open
``scan_in``             in     2      Scan chain inputs
``scan_out``            out    2      Scan chain outputs
``dispatch_valid``      in     1      Read beat valid
``dispatch_ready``      out    1      Read beat accepted
``dispatch_data``       in     128    Header or data beat (section 3.1)
``dispatch_last``       in     1      Last beat of the read
``miss_valid``          out    1      Miss request valid
``miss_ready``          in     1      Miss request accepted
``miss_addr``           out    40     Byte address of the beat
``miss_slot``           out    5      ``{entry[2:0], beat[1:0]}``
``fill_valid``          in     1      Fill beat valid; always accepted
``fill_slot``           in     5      Slot of the request that the beat answers
``fill_data``           in     128    Response beat
``result_valid``        out    1      Result record valid
``result_ready``        in     1      Result record taken
``result_data``         out    128    Record as in section 4.1, lane field 0
``cfg_enable``          in     1      Lane enabled
``cfg_sample_base``     in     40     SAMPLE_BASE
``cfg_ref_base``        in     40     REF_BASE
``cfg_sa_count``        in     24     SA_COUNT
``cfg_min_seed``        in     9      SEED_CFG.min_seed_len
``cfg_reseed_len``      in     9      SEED_CFG.reseed_len
``cfg_context_limit``   in     4      CONTEXT_LIMIT
``status_steps``        out    32     Steps retired since reset, wrapping
``status_idle``         out    1      No read held, no search running, no preload fill
======================  =====  =====  ======================================================

9.2 Lane Behaviour at the Ports
-------------------------------

The ``cfg_*`` inputs other than ``cfg_enable`` are static while the lane is
enabled or holds a read. ``dispatch_ready`` is high for a header beat only when
the lane is enabled, out of its cache clear, and has a free read slot, and the
lane takes every beat of that read before another header. It may drop between
beats while the read buffer's port serves query refills.

A miss request asks for one beat as in section 5. Every fill beat answers
exactly one earlier miss request of the same lane, by its slot, in any order,
one beat a cycle at most. The lane accepts every fill beat. ``result_data`` is
a record as in section 4.1 with the lane field 0. ``status_steps`` and
``status_idle`` are registered and may lag the events by a few cycles.

``rst_n`` must be low at one rising edge of ``clk`` at least. It is registered
once inside, and one cycle of the internal reset clears every control
flip-flop, so a longer reset has the same outcome. The lane then clears its
caches before it takes a header (specification 3.4). In the cluster each
lane's ``rst_n`` comes from a register of its own that follows the core
domain's reset one cycle later. That reset leaves its synchronizer on the
second core clock edge after its release and then waits one more cycle for
the drain check (section 7.3), so a lane sees ``rst_n`` low for at least three
core cycles while the clock runs.

10. Ordering and Collisions
===========================

Requests can meet on one address or resource in the places listed in this
section. Each entry gives the outcome, or states that the order is free, and
names the testbench run that exercises it as bench and run (``cluster alias``,
for example). The testbenches check every record against the reference model
in its order within a read, every memory response against the memory image
and every tag against the tags outstanding.

10.1 Memory Port and Caches
---------------------------

The meetings at the memory port and in a lane's caches are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Shown by
   * - Two lanes miss on one line or sample address
     - Each lane sends its own requests under its own tags. The cluster does
       not merge them, so the fabric sees the address once for each lane, and
       each response fills only the lane named in its tag. Their order is
       free.
     - Every cluster run with reads (``basic``, ``workload``, ``alias``,
       ``exact``, ``reseed``, ``core_reset``, ``fabric_reset``,
       ``pll_change``, ``reindex``)
   * - Several lanes offer a miss request in one cycle
     - Each lane has one request register in the top. The top serves them in
       round-robin order, starting after the lane served last, and sends one
       request a core cycle. A lane whose register is full sees
       ``miss_ready`` low. The requests of one lane leave in the order that
       the lane offered them.
     - Every cluster run with reads
   * - Several miss entries of one lane have requests to send
     - The lowest entry goes first, and a line's four beats go in order. The
       order between entries is fixed, not round-robin. The one exception is
       the entry that the protection holder waits for, its own or the one
       that fills its index. It goes ahead of all others, and only a request
       already offered on ``miss_valid`` stays ahead of it (design
       specification, section 3.5).
     - Every lane and cluster run; the holder's entry behind lower entries in
       lane ``holder_order``
   * - Two contexts of one lane miss on one cache index
     - Only one fill for each sample index and each line index is in flight.
       The later miss sends nothing, and its context waits for that fill and
       replays.
     - Every lane run, most often lane ``alias`` and ``starvation``
   * - A fill completes between a pass's lookup and its miss decision
     - The pass sends nothing and replays at once. The protection holder
       replays in this way only for a fill of the index that it misses, or,
       when it finds no free entry, for a fill that frees one. Any other fill
       leaves the holder's decision standing.
     - Every lane run, across the latency sweep of lane ``fill_offsets``; the
       holder's case in lane ``holder_replay``
   * - A miss of another context would replace an index that the protection
       holder uses
     - The miss is refused and its context replays later. Every miss of a
       context other than the holder marks it, and the protection passes to
       the next marked context in round-robin order when the holder's step
       retires (design specification, section 3.5).
     - Lane ``alias`` (its second part, the ``evict`` case) and
       ``starvation``; the pipeline model
   * - A miss finds no free miss entry
     - It sends nothing and its context waits for the next fill. A holder of
       the protection takes the next entry that is freed.
     - Lane ``alias``, ``basic`` and ``starvation``; no cluster run
   * - A fill and a lookup of one sample or prefix-table word
     - The fill takes the SRAM port in the cycle in which its issue bubble is
       in S1, so write and read never share a cycle. A pass issued before the
       write uses the old word with its old tag, a later pass the new word.
     - Lane ``fill_offsets`` (every fill latency of 1 to 8 cycles); the
       pipeline model
   * - A fill and a read of one reference-cache word
     - The line's valid bit is cleared when its entry is taken, before its
       first request. The beats are written while their bubbles are in S3,
       and the tag is set only after the fourth beat. No pass uses a line in
       part, and a pass that looked up the line before its valid bit fell
       uses the old line whole.
     - Lane ``fill_offsets``; lane and cluster ``alias``
   * - A cache clear and a sample fill in one cycle
     - Cannot occur. The clear takes the port, but it runs only after a reset
       and on an enable while the lane holds no read, and then no fill is
       outstanding.
     - None; the clear itself runs in lane ``reset`` and ``enable_clear``
   * - A line valid bit cleared and set in one cycle
     - Cannot occur, because no entry is taken in a cycle in which a fill
       completes. The clear would win.
     - None
   * - Two memory responses close together
     - The port takes one response a core cycle and passes it to one lane.
       A lane takes at most one fill beat a cycle and accepts every beat.
     - Every cluster run with reads
   * - A response while the core domain is in reset or draining
     - It is accepted, counted and discarded. No request is sent until every
       request sent before the reset is answered (section 7.3).
     - Cluster ``core_reset``, ``fabric_reset`` and ``pll_change``
   * - ``por_rst_n`` while requests are outstanding
     - The outstanding count never falls below zero. After the release no
       request is sent until the response port has been quiet for the time
       given in section 7, and late responses are discarded.
     - Cluster ``por_reset``

10.2 Reads and Records
----------------------

The meetings on the read and record paths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Shown by
   * - A header that several lanes could take
     - Reads leave the read input in arrival order. The dispatcher picks in
       round-robin order among the enabled lanes that showed
       ``dispatch_ready`` and have no beat of it in flight. Which lane takes a
       read is free.
     - Every cluster run with reads
   * - A query refill and a dispatch write on the read buffer in one cycle
     - The refill goes first. The beat's write waits, and ``dispatch_ready``
       stays low while it waits.
     - Lane ``basic`` and ``throughput``; cluster ``workload``
   * - Written reads and free contexts
     - Reads take contexts in the order in which they were written, each the
       lowest free context, while fewer than CONTEXT_LIMIT are active. A read
       takes the lowest free read slot.
     - Every lane run
   * - Several contexts ready to issue
     - One issues a cycle, in round-robin order. A fill beat or the cache
       clear takes the issue slot, and no context issues in that cycle.
     - Every lane run
   * - Two records in one cycle
     - Within a lane this cannot occur, because stage S6 writes at most one
       record a cycle. Across lanes the top takes records in round-robin
       order, one record a grant and at most one every second core cycle.
     - Cluster ``workload``, ``basic``, ``exact``, ``reseed`` and
       ``reindex``
   * - Record order
     - The records of one read leave in the order in which the lane found
       them, which is non-decreasing search start, with the end record last.
       The order between reads, and so between lanes, is free.
     - Every lane and cluster run
   * - A record finds the lane's result queue full
     - The context waits in the draining state, and its records still enter
       the queue in order.
     - Lane ``backpressure``
   * - Reads accepted while every lane is disabled, then a new configuration
     - Each read is searched with the configuration in force when it is
       dispatched, so reads that wait in the read input take the new one.
     - Cluster ``reindex``

10.3 Registers, Clocks and Resets
---------------------------------

The meetings between AHB-Lite accesses and the core side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Case
     - Outcome
     - Shown by
   * - A write and a read of one register back to back
     - The read returns the value written.
     - Cluster ``ahb``
   * - A write to a type C register while a lane is enabled
     - ERROR, and the register keeps its value. The check uses CTRL as it
       stands after the data phase of the transfer before, so a CTRL write
       just ahead counts.
     - Cluster ``ahb``; no run places the write right after a CTRL write
   * - A CTRL write while lanes search
     - A copy that changes only lane_enable applies at once. A disabled lane
       takes no new header and finishes the reads it holds. A lane that the
       dispatcher is sending a read to stays enabled until it has taken the
       read's last beat.
     - Cluster ``basic``; no run disables a lane in the middle of a dispatch
   * - A copy that changes other fields while a lane holds a read
     - The core side disables every lane and applies the copy once every lane
       is idle and the dispatcher has been quiet for 15 core cycles.
     - None with a lane holding a read; every cluster run waits for the quiet
       dispatcher at power-up
   * - A write to CTRL or a type C register while a copy is crossing
     - STATUS.cfg_pending stays 1. When the handshake completes, a new copy
       with the latest values is sent, so a value overwritten before it was
       sent never reaches the core.
     - Cluster ``reindex``, ``fabric_reset`` and ``ahb``
   * - Register writes while the core domain is in reset
     - The registers keep them. The whole copy is sent once the core domain
       is out of reset and drained, written or not, and ``read_in_ready``
       rises after it has been applied.
     - Every cluster run, which programs the registers while the PLL first
       locks; cluster ``core_reset`` and ``pll_change`` without new writes
   * - A write to SNAPSHOT while snapshot_busy is high
     - Ignored.
     - None
   * - A core reset during a snapshot
     - snapshot_busy stays high until the core domain is out of reset and
       has captured the counters. The values are of one core cycle, before
       or after the reset.
     - None
   * - A write to PLL_CTRL that changes no field
     - No effect, and the core domain is not held.
     - None
   * - A write to PLL_CTRL during a change (while the earlier value crosses
       or the PLL relocks)
     - Taken at once. The latest value is sent when the earlier handshake
       completes, and the core domain stays in reset until the PLL has
       locked with it (section 6.5).
     - None
   * - ``fabric_rst_n`` during a PLL change
     - PLL_CTRL and the ``ref_clk`` registers return to the reset setting,
       and the core domain stays in reset until the PLL has locked with it.
     - None
   * - A reset of the core domain with beats in the read input or records in
       the seed output
     - Both sides of both FIFOs are flushed, with the outcome of section 7.2.
     - Cluster ``core_reset``, ``fabric_reset`` and ``pll_change``
   * - A read beat or an AHB-Lite access in the first cycle after a reset
     - The beat waits until ``read_in_ready`` rises. An access after
       ``core_rst_n`` alone is performed. An access whose address phase falls
       while ``fabric_rst_n`` or ``por_rst_n`` is asserted, or at the first
       or second ``fabric_clk`` edge after the release, gets ERROR and has no
       effect; one at the third edge is performed (section 6.1).
     - Cluster ``core_reset``, ``fabric_reset``, ``por_reset``,
       ``pll_change`` and ``ahb``
   * - An access to PLL_EVENTS in the first cycle after each reset
     - After ``fabric_rst_n`` and ``por_rst_n`` it gets ERROR up to the
       second ``fabric_clk`` edge after the release, and a read from the
       third edge on returns 0. After ``core_rst_n`` a read returns the value
       before the reset.
     - Cluster ``lock_loss``
   * - A loss of lock between a read of PLL_EVENTS and the write of the value
       read
     - The write takes back the count that was read, and the later event
       stays counted with lock_lost set (section 6.6).
     - Cluster ``lock_loss``

11. Changes
===========

The changes to this specification since release 1.3 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Change
     - What changed
     - Reason
   * - Change order 1
     - Register PLL_EVENTS at 0x034 (section 6.6), which counts each hold of
       the core domain by a loss of lock. Made as an ECO on the routed top of
       release 1.3.
     - A loss of lock that no PLL_CTRL write caused dropped every read in
       flight without an end record, and left software no lasting sign of
       it, since STATUS.pll_lock and STATUS.core_ready recover by
       themselves.
   * - RTL change 7
     - A lane loads a sample table of at most 255 ranks after each
       invalidation, so its memory requests include sample entries that no
       search has missed yet, each requested once. STATUS.lane_idle and a
       lane's ``status_idle`` stay low while such a fill is outstanding
       (sections 6.2 and 9.1).
     - Three of seeds 1 to 40 of the cluster workload fell below 0.95 steps
       a cycle on compulsory sample misses (run throughput-1).
   * - RTL change 8
     - An AHB-Lite transfer whose address phase falls in the fabric
       domain's reset gets the ERROR response, and ``ahb_hreadyout`` is high
       in reset while no transfer is in progress (sections 6.1 and 7.4).
       ``mem_rsp_ready`` rises once after a ``por_rst_n`` pulse of any width
       (section 5.2).
     - Such a transfer was completed with OKAY and no effect, and a short
       ``por_rst_n`` pulse let ``mem_rsp_ready`` rise and fall again.
