===================================================
top-signoff-1: Whole Sign-off of the Top, and Drop
===================================================

1. Purpose
==========

The run rebuilt the top from a clean build folder on the lane's final views
(``make cluster-final``) and held it to the whole sign-off, the windowed DRC
deck and the level check included, for the first time.

2. Results
==========

The first whole run (commit 2619b21, on the layout of run top-route-2) passed
27 checks and failed three: the static drop, the level check and the record.
DRC passed on all 360 windows that the sign-off draws, in 29 minutes on ten
threads, and LVS passed. Its failing lines are below.

.. code-block:: text

    FAIL  ir           1 of 3 items passed, 584 s
          fail drop/VDD: 1.5304 % (at most 1.5), 10.7 mV at u_lane6 (390.096, 60.123)
          fail drop/VSS: 1.7124 % (at most 1.5), 12 mV at u_lane3 (528.768, 237.303)
    FAIL  levels       0 of 1 items passed, 0 s
          fail smem_lane: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for smem_cluster: run once with --record, and commit it

The second whole run (commit 9252d2a with the grid change of commit 343dbbe
in the working tree) passed every check but the level check, and wrote the
top's figures to ``runs/signoff.csv``. The level check had read the lane's
sign-off folder while the lane's own run was still in progress. Run alone
after the lane's run ended, it passed (``smem_lane: build/signoff/smem_lane/
report.json says PASS``).

The third whole run, on the same layout once the lane's run had ended (commit
343dbbe), passed every check. DRC took 28 minutes of its 60 on ten threads.
Its closing lines are below.

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 552 s
    PASS  ir           3 of 3 items passed, 620 s
    PASS  mutants      3 of 3 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS smem_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean checkout of commit 40e7a0f then rebuilt both levels and ran both whole
sign-offs and the own checks with ``make signoff SIGNOFF_JOBS=10`` in 42
minutes. Both verdicts were SIGNOFF PASS, the record checks passed, and every
figure above came out the same.

The figures of the two layouts are listed below.

===================================  ===================  ===================
Figure                               First run            Second and third
===================================  ===================  ===================
Static drop, VDD                     1.530%               0.940%
Static drop, VSS                     1.712%               0.928%
Static drop, VDD_PLL                 0.294%               0.294%
Setup slack, worst mode and corner   +51.7 ps             +26.3 ps
Hold slack, worst mode and corner    +10.5 ps             +13.5 ps
Cells as placed                      24,427               24,301
SLVT share                           7.1%                 8.6%
M7 signal wire                       44,645 um            49,706 um
DRC stock markers (not judged)       210,199              285,876
Power, workload at TT                233.3 mW             233.3 mW
===================================  ===================  ===================

3. Diagnosis and Fix
====================

The drop analysis draws each lane's 40 mA at the middle of its M6 pins. The
segment currents in ``ir/VSS.current.csv`` showed 1.44 mA in the 3.1 um of
0.288 um M6 pin between a lane's centre and the nearest VSS M7 strap, which is
about 6 mV of the 12 mV at the lane, and the top's own cells dropped at most
5.7 mV. The M7 straps over the lanes now stand 2.7 um apart, VDD and VSS
alternating, with the lane's centre line midway between two of them.

Each bump fed a single 1.6 um square on each M9 strap under its pad, while the
pad covers 16 um of the strap. The bump script now gives a row of feed points
one strap width apart along that length. On the first run's layout, that
change alone gave 1.217% VDD and 1.356% VSS (run ``--only power,ir``), and
with the M7 change the figures above.

The denser M7 straps take room from the top's wires over the lanes, and setup
slack fell by 25 ps but stays positive at every corner.

4. Not Checked
==============

The DRC deck ran on the 360 windows of 10 um that the sign-off draws, a fifth
of the die. The drop figures rest on the lanes' own power as a single figure
per lane (28.0 mW) and on the SRAMs' typical-only views.
