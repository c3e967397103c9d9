=================================================
top-route-2: The Top on the Lane with the Handover
=================================================

1. Purpose
==========

The lane's RTL took the protection handover (commit 3fd3414), and the lane was
rebuilt to its final database and views. The run rebuilt the top from
synthesis to GDS on those views and held it to the sign-off's timing, layout
and structure groups.

2. Results
==========

The flow rebuilt the top in 2 minutes on four threads (``make cluster-final``).
The sign-off's groups below ran on the routed top
(``signoff run signoff/smem_cluster.toml --only slack,electrical,clocks,sdc,
constrained,exceptions,crossings,placement,macros,grid,routing,structure``).

.. code-block:: text

    PASS  slack        45 of 45 items passed, 164 s
    PASS  crossings    8 of 8 items passed, 171 s
    PASS  clocks       22 of 22 items passed, 324 s
    PASS  routing      6 of 6 items passed, 330 s
    FAIL  structure    5 of 6 items passed, 33 s
          fail unread_input: 31 unread inputs not listed under [[allow]] ...
    figures: setup_slack_ns=0.05165 hold_slack_ns=0.010515 timed_endpoints=22326

The figures of the final database are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Setup slack, sign-off, worst mode   +51.7 ps
Hold slack, sign-off, worst mode    +10.5 ps
Cells without taps, fill, macros    24,427
Repeaters                           12,595
Hold buffers                        1,651
SLVT share                          7.1%
Router violations                   0
==================================  ==============

3. Diagnosis and Fix
====================

The structure check failed on the AHB-Lite inputs that the register slave
does not decode: the address bits outside the map's word offset, HTRANS[0],
burst type, protection and lock. They are listed under ``[[allow]]`` with that
reason, and the check then passed (7 of 7).

The flow's own stage report, which times the functional constraints with the
scan controls free, shows three paths from the lanes' scan outputs to the
top's scan ports at -38.8 ps. The sign-off times each mode with its case
analysis and passes them.

4. Not Checked
==============

The drc, lvs, power, ir, function and logic groups were not run on this
layout, so the top has no whole sign-off run. The top's DRC deck takes hours
at this size (run top-decks-1).
