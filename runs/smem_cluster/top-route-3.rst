===================================================================
top-route-3: Request Port Clock, Port Buffers and PLL Input Delay
===================================================================

1. Purpose
==========

The top of run top-signoff-4 (RTL change 5) met its timing with +7.7 ps of
setup and +7.7 ps of hold, and its hand-off view read the seeds' input setup
28.0 ps worse than the sign-off, against 20 ps allowed (run release-4). Each
item was traced in the routed database and the sign-off's paths of that run.

* Setup. ``mem_req_ready`` is timed against ``core_clk_out`` at its pin, and
  its 51 capture registers (48 request data registers, the skid and port
  valid flags, ``request_sent``) were clocked 88 ps before that pin at the
  slow corner, after 67 ps of wire across lane 1 and four cells of the ready's
  select with fan-out 48. The RTL already lets the ready select between two
  values formed ahead of it, so a registered ready would add a cycle of skid
  for little gain. The paths from these registers had 175 ps of output setup
  and 918 ps inside, and those into them 597 ps.
* Hold. The PLL asks 100 ps of hold at its eight inputs. Global routing's wire
  estimate read them 24 to 27 ps better at the fast corner than the routed
  extraction (``divider[2]`` +34.8 ps against +7.7 ps), since it gives the
  corridor nets half as much capacitance again, so repair left them at its
  margin by its own figures. Next came ``scan_in[0]`` into lane 0 (+11.1 ps)
  and then register paths at +18.4 ps and more.
* View. The first cell of every input outside the memory fabric port stood
  100 to 135 um from its pin, where placement draws it to its loads, and the
  view lumps that wire into the pin capacitance (``seed_out_ready`` 22.0 fF,
  113 um, ``scan_in[11]`` 28.6 fF). The routed lengths and capacitances are in
  ``inputs-top-signoff-4.rst``.

2. Changes
==========

The changes, all in the flow's step after the clock tree, are listed below.

=====================  ===========================================================
Change                 Where
=====================  ===========================================================
Request port clock     One ``BUFx4f`` on each of the six leaves that clock the 51
                       registers taking ``mem_req_ready``, before repair
Port buffers           One ``BUFx2`` at the pin of each of the 67 inputs outside the
                       memory fabric port and the clocks, after repair
PLL input delay        One ``BUFx2`` ahead of each of the eight PLL inputs, held
                       from later repair
=====================  ===========================================================

3. Results
==========

The sign-off's slack, clock and electrical checks (``--only
slack,clocks,electrical``) passed on the new layout. Its closing lines are
below.

.. code-block:: text

    PASS  slack        45 of 45 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 56 s
    PASS  clocks       22 of 22 items passed, 198 s
    figures: period_ns=2.5 setup_slack_ns=0.078882 hold_slack_ns=0.018338

The request registers now lie 38.3 ps after the core clock's mean at the slow
corner, within the port skew bar of 58.8 ps. The hand-off view check on views
written from this layout's extraction passed 29 items with 4 open, the seeds'
input setup reading 9.5 ps worse than the sign-off. The own flat check without
the script's credit failed one item of 108, listed below.

.. code-block:: text

    FAIL  scan hold shift fast         flat -3.0 ps (scan_in[0] to u_lane0/rst_q$_DFF_P_/SI), view-based +24.7 ps

The chip's flat timer takes back none of the generated core clock's latency
spread up to the PLL's output on an input's path (26.6 ps at the fast corner,
run flat-4), and the port buffer added little hold because it also takes the
wire off the input's driver. The next layout, top-signoff-5, gives the scan
inputs two more buffers.

=============================  ==============  ==============
Figure                         top-signoff-4   top-route-3
=============================  ==============  ==============
Setup slack (ps)               +7.7            +78.9
Hold slack (ps)                +7.7            +18.3
Port skew, core clock (ps)     16.1            38.3
Seeds input setup, view (ps)   -28.0           -9.5
Flat scan hold, shift fast     -2.8            -3.0
=============================  ==============  ==============

The layout was made from the working tree of commit f3ff5f8 without its scan
hold buffers and is not kept. The other checks of the sign-off were not run on
it.
