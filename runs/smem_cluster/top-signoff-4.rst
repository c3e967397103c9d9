===================================================================
top-signoff-4: The Top with the Ordered Release of a Core Reset
===================================================================

1. Purpose
==========

Release 1.2 required reset pulses of at least 20 ns, because a shorter pulse
with the PLL in bypass released the fabric halves of the FIFOs before the
core side had a clock edge, and records left twice (design review, W9).
RTL change 5 (specification, section 1) puts a reset synchronizer on the core
clock ahead of the fabric side's synchronizer of a core reset, so the fabric
side waits for two core clock edges. The cluster run ``bypass`` now resets the
core for 1 ns in bypass. It fails on the RTL of commit 51612e9 and passes with
the change. The lane is unchanged. The top was synthesized and laid out again
from commit c57e0ba.

2. Sign-off
===========

The whole sign-off ran once on the new layout, from commit c57e0ba with the
lane's run lane-signoff-3 and its views. Its closing line is below.

.. code-block:: text

    FAIL  crossings    6 of 7 items passed, 141 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_reset_ctrl.u_core_taken_rst_sync.stage2 (core_clk) to u_reset_ctrl.u_fabric_core_rst_sync.stage2 (fabric_clk).
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 5479, recorded as 5447 (within 0.02)
    SIGNOFF FAIL smem_cluster (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, faults

The new synchronizer's output was added to the reset crossings of the
configuration (commit c77bc7e), and the crossing check then passed alone
(7 of 7). The figures of the new layout were recorded with the cheap checks
that give them (``--only design,size,placement,exceptions,slack,power,routing,bench,record --record``,
commit 18b3841). Every other check passed, DRC on all 360 windows and LVS
among them. The whole run with both fixes is the release run release-4.

3. Figures
==========

The main figures before (top-signoff-3) and after are listed below.

===========================  =================  =================
Figure                       top-signoff-3      top-signoff-4
===========================  =================  =================
Setup slack (ps)             +14.4              +7.7
Hold slack (ps)              +12.3              +7.7
Cells as placed              21,522             21,736
Cells after synthesis        13,296             13,204
Power (mW)                   234.08             234.15
Worst static drop            1.084%             1.084%
Excepted endpoints           5,447              5,479
Mutants, all / control       26/30, 17/20       27/30, 17/20
===========================  =================  =================

The worst setup path is still the memory fabric input ``mem_req_ready`` into
the miss arbiter's request register (func, slow corner). The worst hold path
moved to the PLL's divider pin from ``u_pll_ctrl.current[2]`` (fast corner,
both modes). Both margins fell by 5 to 7 ps with the new placement. Neither
was worked on further. The control draw numbers its survivors 93, 94 and 104
after the change, and its new mutant 90, the new synchronizer passing no
reset, is caught by ``bypass``.
