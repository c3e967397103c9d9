==================================================
top-setup-1: The Top's Setup Slack After the Grid
==================================================

1. Purpose
==========

Setup slack of the top fell from +51.7 ps in run top-route-2 to +26.3 ps in
run top-signoff-1, whose layout was rebuilt with M7 straps at 2.7 um over the
lanes. The kept sign-off timing of both layouts was compared endpoint by
endpoint, and the paths that lost most were timed again with their input pins
(``make records-paths``, tables in the record paths-top-signoff-1).

2. Results
==========

Only the memory fabric inputs moved. Of the 11,170 setup endpoints of the
functional mode at the slow corner, the 136 fed by ``mem_rsp_data`` lost 50 to
81 ps (63 ps at the median), the 51 fed by ``mem_req_ready`` lost up to 51 ps
(36 ps at the median), and the rest moved by +1.4 ps at the median. At the
fast corner the response paths lost 6 ps at the median and the request ready
paths gained 9 ps, with slack above 190 ps. The sign-off's setup items of
the functional mode, from run top-route-2 and then from run top-signoff-1,
are below.

.. code-block:: text

    setup/func/SS 0.05165 ns (at least 0), mem_req_ready to u_miss_arbiter.mem_req_data[8]$_DFFE_PP_/D
    setup/func/FF 0.17437 ns (at least 0), mem_req_ready to u_miss_arbiter.mem_req_data[8]$_DFFE_PP_/D

    setup/func/SS 0.026301 ns (at least 0), mem_req_ready to u_miss_arbiter.mem_req_data[42]$_DFFE_PP_/D
    setup/func/FF 0.19024 ns (at least 0), mem_req_ready to u_miss_arbiter.port_valid$_DFF_P_/D

The response path of ``mem_rsp_data[71]`` is typical of those that lost most.
Its figures in the two runs are listed below, in ps, from the second timing
session.

==========================================  ===========  =============
Figure                                      top-route-2  top-signoff-1
==========================================  ===========  =============
Setup slack                                 +111.6       +30.4
Cell delay of the data path                 178          252
Wire delay of the data path                 2            1
Hold buffers on the path                    4            7
Mean core arrival, the budget's reference   483          463
Capture clock at the port register          416          389
Hold slack at the fast corner               +30.6        +33.9
==========================================  ===========  =============

3. Diagnosis and Fix
====================

The denser straps did not slow these wires, which are 1 to 2 ps on either
layout. The layout was placed, clocked and repaired anew, and its hold repair
put three more hold buffers on each memory response bit, about 28 ps each at
the slow corner. The tree also now clocks the port registers 27 ps earlier,
against a mean arrival that moved 20 ps. Hold at those inputs ends 14 ps above
the 20 ps margin (``HOLD_SLACK_MARGIN``) that the flow asks at the fast corner,
so at least one of the buffers on each bit is more than the margin needs.

The worst path, ``mem_req_ready`` to the miss arbiter's request register,
carries three hold buffers (84 ps) in front of a buffer that drives 50 loads,
after the 765 ps input budget. Taking one hold buffer off each memory input
with more than the margin at the fast corner would give back about 28 ps at
the slow corner on every one of these paths. A smaller hold margin at the
memory port alone, or port registers clocked nearer the mean arrival, would do
the same in the flow. Neither was tried. The memory port constraints are being
changed to count from ``core_clk_out`` at its pin, which moves both budgets,
so any fix should be judged on the layout with those constraints.

4. Not Checked
==============

The flow's database and logs of run top-route-2 are not kept, only its
sign-off timing folder (netlist, parasitics and reports), so the hold repair
of that build cannot be read, and the step that added the buffers is inferred
from the netlists. The first whole sign-off run timed the same layout as run
top-route-2 and kept no timing folder of its own. The fast-corner figures and
the hold figures were read at the memory inputs only.
