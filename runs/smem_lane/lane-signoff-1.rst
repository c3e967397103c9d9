=============================================
lane-signoff-1: The Lane Signed Off, Rebuilt
=============================================

1. Purpose
==========

The run rebuilt the lane from a clean build folder with the committed flow
and settings, and ran the whole sign-off after the lane testbench was given
two new checks for the mutants that survived in run lane-route-3.

2. Results
==========

The flow rebuilt the lane to GDS in five minutes on eight threads
(``make lane-final``), with the same figures as run lane-route-3. The first
whole sign-off on it (commit 2619b21) was open on the mutant bar alone. After
the testbench change (commit f3ca266) the whole sign-off passed in 14 minutes
on six threads. Its closing lines are below.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS smem_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant figures before and after the testbench change are listed below.

=============================  ===================  ===================
Figure                         commit 2619b21       commit f3ca266
=============================  ===================  ===================
Mutants caught (bar 26 of 30)  25 of 30             27 of 30
Control mutants (bar 14)       18 of 20             19 of 20
Lane testbench runs            10                   11
Verdict                        SIGNOFF OPEN         SIGNOFF PASS
=============================  ===================  ===================

The other figures did not move: setup +52.0 ps and hold +10.1 ps, 28.0 mW,
static drop 0.219% VSS and 0.222% VDD. The final database holds 25,779 cells
as placed, taps, fill and SRAMs aside (``make own-targets``).

3. Diagnosis and Fix
====================

Mutant 28 holds the fill epoch at zero in every cycle, not only after reset,
so the lane no longer sees a fill that ends between a pass's lookup and its
miss decision, and requests beats that it has just filled. Every lane run now
fails a miss request for a beat that was filled and not replaced since.

Mutant 5 stops the ninth context's prefetch of its third query word whenever
the first window slot is full, which costs a cycle or two after a window
move. The new run ``throughput`` fills nine contexts of a warm lane and
requires one step every cycle while six or more of them search and every
access hits. The design gives 786, 912 and 342 steps in windows of as many
cycles, and the mutant loses one or two steps in each.

4. Not Checked
==============

The four survivors left (11, 17, 18 and 108) gave traces equal to the
unmutated design's at every port in every cycle of all eleven runs. No proof
settled them. They mark logic that can have no effect: the decided-step flags
of the sample stage, the line-miss term of the reference stage's compare, and
the cache clear after reset, which the clear on enable always repeats. The RTL
was not changed to remove them.
