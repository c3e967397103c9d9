=================================================
lane-route-3: The Lane with the Protection Handover
=================================================

1. Purpose
==========

The protocol model found that one context could keep the protection while
another waited, and the lane's RTL took the handover and the holder's claim on
the next free entry (commit 3fd3414). The run rebuilt the lane with the same
flow settings as run lane-route-2 and ran its whole sign-off.

2. Results
==========

The flow rebuilt the lane to its final database and views in under four
minutes. The whole sign-off ran in 17 minutes. Its closing lines are below.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 345 s
    PASS  rtl          6 of 6 items passed, 376 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  ir           2 of 2 items passed, 865 s
    PASS  gatesim      20 of 20 items passed, 882 s
    FAIL  mutants      1 of 2 items passed, 1009 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       14 of 15 items passed, 0 s
          fail setup_slack_ns: 0.052014, recorded as 0.028061 (within 0.0235)
    SIGNOFF FAIL smem_lane (not signed off): 27 passed; failed: mutants, record

=============================  ====================  ====================
Figure                         lane-route-2          lane-route-3
=============================  ====================  ====================
Setup slack, sign-off          +28.1 ps              +52.0 ps
Hold slack, sign-off           +9.8 ps               +10.1 ps
Power                          28.0 mW               28.0 mW
Cell area                      5,085.6 um2           5,093.0 um2
Synthesized cells              21,323                21,493
=============================  ====================  ====================

3. Diagnosis
============

The record check failed because the setup slack moved by more than 2% of the
period, so the slack figures were recorded again (``--only slack --record``).
The mutant draw moved with the change to ``smem_lane_cache_fill.sv``. Of its
five survivors, four change nothing at the ports by reasoning (a decided-step
flag that is already set where it is read, a tag loaded half a cycle early
behind a clear valid bit, the clear and epoch state that the first cycles
after reset overwrite, the compare of a bubble), and one only delays the
prefetch of one context's third query word. No proof settled them, and the
miss stands in ``signoff/pending``, so the lane is open, not signed off.
