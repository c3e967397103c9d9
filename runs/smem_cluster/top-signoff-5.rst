=====================================================================
top-signoff-5: The Top with Port Margins and Buffered Inputs
=====================================================================

1. Purpose
==========

Run top-route-3 met the top's own targets of +20 ps setup and +15 ps hold and
brought the seeds' view within the view check's tolerance, but failed one
flat item once the flat script's credit was removed: hold from ``scan_in[0]``
into lane 0 in shift at the fast corner, by 3.0 ps. top-signoff-5 adds two
buffers behind the pin buffer of every scan input, so that the scan inputs'
first stage holds the generated core clock's spread that a flat timer takes
in full. Shift setup has 4 ns. Every other change is that of top-route-3:
the request port registers' clock delayed by one buffer on each leaf, a buffer
at the pin of every input outside the memory fabric port and the clocks, and
one buffer ahead of each PLL input. The layout is built from commit f3ff5f8
with the lane of run lane-signoff-3.

2. Sign-off
===========

The cheap checks recorded the new figures (``--only
design,size,placement,exceptions,slack,power,routing,bench,record --record``,
commit 46235bd), and the whole sign-off then ran once on the layout. Its
closing lines are below.

.. code-block:: text

    PASS  mutants      3 of 3 items passed, 541 s
    PASS  ir           3 of 3 items passed, 641 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1941 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The draw over all modules read 27 of 30, with mutant 19 proved equivalent by
the sign-off's own proof in this run, and the control draw 17 of 20.

3. Targets of the Review
========================

The targets that the review of release 1.3 set for this layout are listed
below with the sign-off's figures. Slacks are in ps.

=====================================  ===========  ======================================
Target                                 Goal         top-signoff-5
=====================================  ===========  ======================================
Setup, both modes, slow and fast       +20          +73.2 (``u_lane6`` to ``scan_out[13]``,
                                                    func slow); ``mem_req_ready`` +79.2
Hold, both modes, slow and fast        +15          +18.3 (fill return to miss arbiter,
                                                    func and shift fast); PLL inputs +25.9
Hand-off view, each port group         10 better,   3.1 better to 8.8 worse (seeds' input
                                       20 worse     setup); 30 pass, 0 fail, 3 open
Flat port paths, no own credit         met          108 of 108; scan hold in shift at the
                                                    fast corner +22.1
=====================================  ===========  ======================================

The view figures come from views written with this layout's extraction of the
sign-off's slack check (``--only slack,clocks,electrical``), and the flat ones
from ``make own-flat`` on the same extraction. The input nets and the views'
pin capacitances are in ``inputs-top-signoff-5.rst``, and the worst paths in
``paths-top-signoff-5.rst``.

4. Figures
==========

The main figures before (top-signoff-4) and after are listed below.

===========================  =================  =================
Figure                       top-signoff-4      top-signoff-5
===========================  =================  =================
Setup slack (ps)             +7.7               +73.2
Hold slack (ps)              +7.7               +18.3
Port skew, core clock (ps)   16.1               38.3
Cells as placed              21,736             21,710
Cell area (um2)              3,016.9            3,042.6
Power (mW)                   234.15             234.20
Worst static drop            1.084%             1.084%
Mutants, all / control       27/30, 17/20       27/30, 17/20
===========================  =================  =================

The request port registers now capture 38.3 ps after the core clock's mean at
the slow corner, inside the sign-off's port skew bar of 58.8 ps, so no offset
is listed. The layout adds 121 cells of its own (6 clock buffers, 67 port
buffers, 40 scan hold buffers and 8 PLL input buffers), and its cell count
still fell by 26, so repair placed 147 fewer cells than in top-signoff-4. How
those split between setup and hold repair was not read.
