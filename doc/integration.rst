==========================================
SMEM Seeding Cluster: Integration Notes
==========================================

1. Hand-off
===========

The cluster is delivered as a hardened block with the views listed below. The
chip holds four copies. Each view is built by the project's Makefile from the
repository alone (``make handoff`` gathers them in ``build/handoff`` with
their checksums), and none is kept in the repository.

=====================  ==============================================================
View                   Contents
=====================  ==============================================================
GDS                    The cluster with the eight lanes merged, streamed with the
                       platform's layer map
LEF abstract           Outline, signal pins, M9 supply pins, obstructions up to M9
Liberty                Slow, typical and fast corners, each written in a session of
                       its own from the functional SDC without its driving cells
Netlist                The routed netlists of the top, with the lanes as instances,
                       and of the lane
SPEF                   Parasitics of the top and of the lane, for flat timing
SDC                    One file per mode (``func``, ``shift``)
PLL views              LEF, Liberty at three corners and the behavioural model
Budgets                The lane's port budgets, in the lane's sign-off
                       configuration
=====================  ==============================================================

2. Supplies
===========

The cluster is fed from a regular bump array over the die. ``VDD`` and ``VSS``
bumps alternate in a checkerboard, and the sign-off takes the bumps as the feed
points of the M9 mesh. ``VDD_PLL`` has one bump of its own above the PLL and
reaches only the PLL's supply pin. It must never be joined to ``VDD`` at the
chip level either. The PLL shares ``VSS`` with the core.

The static IR drop limit of 2% a rail is shared between the levels: 0.5% inside
the lane and 1.5% from the bumps to the lane pins and the top's cells. The chip
must hold the drop from its supply to the bumps outside these figures.

3. Clocks
=========

The chip supplies ``ref_clk`` (100 MHz, from a bump next to the PLL) and
``fabric_clk`` (400 MHz, asynchronous). The core clock is made inside the
cluster by the PLL and leaves on ``core_clk_out`` for the memory fabric, which
must sample ``mem_req_*`` and launch ``mem_rsp_*`` on it. The memory port
budgets of 765 ps each way count from the core clock's mean arrival at the port
registers, which ``core_clk_out`` follows within the port skew. The fabric's
router must therefore close its side of the memory port in 411 ps less its own
clock skew to ``core_clk_out``.

4. Resets
=========

At power-up ``por_rst_n`` and ``fabric_rst_n`` are asserted together, and held
until ``ref_clk`` and ``fabric_clk`` run. ``por_rst_n`` must not be asserted at
any other time, because it clears the count of outstanding memory requests,
which is right only while the memory fabric is idle or in reset too. ``fabric_rst_n`` and ``core_rst_n`` may be
asserted at any time, and the cluster drains the responses that are still
outstanding before it sends a new request. The outcome of each reset for reads
and seeds is given in the interface specification, section 7.

5. Test
=======

In the ``shift`` mode ``test_mode`` is high, the PLL is in bypass and
``ref_clk`` clocks the core domain, so both ``ref_clk`` and ``fabric_clk`` shift
at 10 ns. The cluster has 20 chains (interface specification, section 8). Each
chain holds flip-flops of one clock only. The reset synchronizers are the only
flip-flops off the chains.

6. Software
===========

Software programs the configuration registers while every lane is disabled,
then enables the lanes. To load a new index it disables the lanes, waits until
STATUS shows every lane idle and no configuration pending, writes the new
configuration and enables the lanes again. A write to PLL_CTRL holds the core
domain in reset until the PLL locks again, and drops the reads in flight.
