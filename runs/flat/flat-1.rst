===============================================
flat-1: Flat Timing of Both Levels, and Budgets
===============================================

1. Purpose
==========

The run timed the top with its eight lanes flat, in both modes at the slow and
fast corners, on the layouts and parasitics of runs lane-signoff-1 and
top-signoff-1 (commit 343dbbe, both SIGNOFF PASS). It then wrote the lane's
port budget table (SMEM Lane Partition: Port Budgets) from the same runs.

2. Method
=========

``make own-flat`` ran four sessions of ``flat_timing.tcl`` in the router's
timer, one a mode and corner, on four threads. Each read the top's netlist,
the lane's netlist in eight copies, the top's SPEF and the lane's SPEF on each
copy (``read_spef -path``) and the top's constraints of commit 343dbbe, taken
with ``git show`` into a folder of their own (``OWN_FLAT_CONSTRAINTS``),
because the working tree's top constraints had already moved on to the next
floorplan. The script checks them against the SHA-256 in the top's sign-off
report. ``make lane-budgets LANE_BUDGET_RUN=flat-1 LANE_BUDGET_COMMIT=343dbbe``
then wrote the table, after checking every source input of both sign-off
reports against that commit.

The sessions took 15 to 19 s each, 76 s for the four on a machine shared with
other runs. The script as it stood before took 17 s for one session on the
same inputs. The table took 1 s. The summary lines of the sessions are kept in ``flat-1.txt``.

3. Results
==========

All 44 items passed. The worst flat slack of each check is listed below
against the top's view-based sign-off, in ps. Port paths of the top are left
out on both sides.

==========  =======  ==========  ==========  ==========  ==========
Check       Timing   func slow   func fast   shift slow  shift fast
==========  =======  ==========  ==========  ==========  ==========
Setup       flat     +50.8       +466.6      +4254.0     +4612.0
            view     +176.0      +545.2      +4196.9     +4528.4
Hold        flat     +43.4       +11.8       +43.4       +11.8
            view     +53.0       +13.5       +53.0       +13.5
Recovery    flat     +805.1      +1008.0     +4723.0     +4872.0
            view     +813.2      +1011.0     +10013.6    +10066.3
Removal     flat     +132.6      +54.0       none        none
            view     +133.2      +54.3       none        none
==========  =======  ==========  ==========  ==========  ==========

The worst setup and hold paths in flat timing lie inside the lanes, where the
top's view has no paths. They match the lane's own sign-off within 1.2 ps of
setup (+52.0 alone, +50.8 flat, func slow) and are 1.7 ps better in hold at
the fast corner (+10.1 alone, +11.8 flat). The shift recovery figures differ
because the sign-off's table does not list every path to an endpoint. The
flat worst ends at ``u_fabric_core_rst_sync.stage2``, whose only listed
view-based path starts at the ``por_rst_n`` port.

The paths across the lane edges are listed below, worst first, in ps.

===============  =====  =======  =======  =================================================================
Direction        Check  Flat     View     Worst flat path
===============  =====  =======  =======  =================================================================
Into lanes       setup  +181.3   +181.7   ``u_read_dispatch.dispatch_data[28]`` to lane 3
                                          ``u_read_writer.beat_data[28]`` (func slow)
Into lanes       hold   +23.7    +23.8    ``u_read_dispatch.dispatch_data[65]`` to lane 4
                                          ``u_read_writer.beat_data[65]`` (func fast)
Out of lanes     setup  +160.9   +176.0   lane 0 ``u_result_queue.out_position[9]`` to
                                          ``u_result_collect.record_data[9]`` (func slow)
Out of lanes     hold   +61.2    +69.2    lane 1 ``status_steps[9]`` to
                                          ``u_snapshot.steps_captured[41]`` (func fast)
===============  =====  =======  =======  =================================================================

Into the lanes, flat and view-based timing agree within 0.4 ps. Out of the
lanes, the same path from lane 0's ``result_data[9]`` is 15.1 ps worse flat
than through the lane's timing view at the slow corner, and the worst flat
hold slack out of the lanes is 8.0 to 9.8 ps below the view-based worst. The
lane's view is optimistic on that clock-to-output arc by 15 ps, which the top's
view-based slack of +176.0 ps covers.

Paths at the top's ports read down to -17.4 ps of setup and -50.2 ps of hold
flat (func slow), because the flat session takes the ports' reference clock
arrival over the lanes' registers too. They are judged by the view-based
timing, which passed them.

4. Budgets
==========

The table shows that the top overruns the lane's 706 ps outside share in
setup at the slow corner on the dispatch inputs (750.8 ps at the farthest
lane), the dispatch, result, status and scan outputs (717.9, 821.7, 707.7 and
803.0 ps), and in hold at the fast corner on the dispatch, configuration and
reset inputs (the earliest arrival up to 16.9 ps ahead of the lane's mean
clock arrival). Every flat slack at the lane pins stays positive, because the
lane uses less than its 470.5 ps inside share on those pins. The budget split
therefore holds on this floorplan only through the lane's margin, and should
be set again from the next floorplan's flat timing.

5. Failure Demonstrations
=========================

``make own-flat OWN_FLAT_VIEW_TIMING=scripts/own/bad/flat_view`` failed with
exit 1: the view-based table with a slack line cut short gave ``FAIL
view-based timing ... first line 4``, six checks failed for want of a
view-based figure, and the three sessions without a table failed at their
inputs (4 passed, 10 failed). ``lane_budgets.py`` on the lane tables in
``scripts/own/bad/budget_lane_timing`` printed ``FAIL  lane budgets  ...
line 5: cannot parse the slack line``, wrote no table and exited with 1.

6. Not Checked
==============

The flat sessions ran only in the router's timer. Port paths of the top were
not judged flat. The lane's use of an input budget rests on the sign-off's
table, which does not list every path to an endpoint, so an input path hidden
behind a worse path to the same register is not counted. The typical corner was not run.
