=================================================
top-signoff-8: The Top with Its Reset Edges Mended
=================================================

1. Purpose
==========

Two faults of the top's RTL at the edges of its resets were mended in one
change (specification, RTL change 8), and the top was laid out again from
RTL. The register file took an AHB-Lite address phase that the bus gave
behind another slave's zero-wait transfer while the fabric domain was in
reset, forgot it at its synchronous reset and completed the data phase with
OKAY: a read of ID returned 0 and a write of SAMPLE_BASE_LO was lost. A
``por_rst_n`` pulse that ended before the next ``ref_clk`` edge cleared the
core side's power-on synchronizer for the pulse alone, because ``clock_seen``
fell only at that edge, so ``mem_rsp_ready`` rose and fell again.

Every transfer whose address phase falls in the fabric domain's reset, up to
the second ``fabric_clk`` edge after the release, now gets the two-cycle
ERROR response and has no effect. The ERROR logic has no reset, so
``ahb_hreadyout`` is high while no transfer is in progress, in reset too. A
transfer held across the reset and performed after it was not chosen: its
flags would need a defined state at power-up, and a bus that takes HREADY
from this slave alone, as the testbench's did, never samples an address
phase while HREADYOUT is low in reset. The core side's power-on synchronizer
is now also cleared until the reference side's power-on synchronizer has
released.

The run built the lane (``make lane-final``, its whole sign-off and its views
from the sign-off's extraction) and the top (``make cluster-final``) on a
machine with an empty build folder, then ran ``signoff run
signoff/smem_cluster.toml -j 10 --record``, ``make own``, ``make handoff
HANDOFF_RUN=top-signoff-8`` and ``make handoff-check``. The layout and
sign-off ran at commit 9352e02, and the four-state run and the hand-off at
commit a4242ee, which changes only that run's bench.

2. Testbench Before and After
=============================

The cluster testbench gained a second AHB-Lite slave behind a bus
multiplexor, a monitor of the register slave's response at every fabric
edge, and cases in runs ``fabric_reset`` and ``por_reset``: reads of ID and
writes of SAMPLE_BASE_LO at an edge in reset and at edges 1, 2 and 3 after
3 and 30 ns pulses, and ``por_rst_n`` pulses of 1 ps, 300 ps and 2 ns between
two ``ref_clk`` edges with PLL_CTRL at 0x111 and after a change and relock,
with ``mem_rsp_ready`` watched at every ``core_clk_out`` edge. On release
1.6's RTL both runs fail. The first lines of ``fabric_reset`` are below.

.. code-block:: text

    ahb_hreadyout low with no transfer in progress, at a fabric edge in reset
    transfer at a fabric edge in reset: first data cycle HREADYOUT 0 HRESP 0, expected the ERROR's 0 and 1
    read of ID in reset, fabric_rst_n pulse of 3 ns: answered 0 (1 for ERROR), expected ERROR

Each fault is caught by its own cases. With only the register file mended,
``fabric_reset`` passes and ``por_reset`` fails with 10 errors of the form
below, 3.5 to 4.7 ns after the rise with PLL_CTRL at 0x111 and 161.9 to
164.5 ns with PLL_CTRL changed. Release 1.6's register file fails both runs
at its 20-error limit, so only the first cases of each run show it.

.. code-block:: text

    mem_rsp_ready fell 3.5 ns after it rose, with no assertion of por_rst_n between

On the mended RTL all 13 cluster runs and 15 lane runs pass. The whole
cluster set took 21.0 s against 19.5 s before, best of three on an idle
machine; ``por_reset`` went from 1.51 to 3.29 s. With PLL_CTRL at 0x111,
``mem_rsp_ready`` rose 108.2 to 109.9 ns after the release, against the
bound of 112.9 ns that interface section 5.2 gives.

3. Sign-off
===========

The sign-off passed. Its closing lines are below.

.. code-block:: text

    PASS  mutants      3 of 3 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smem_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first try of the crossing check failed. Synthesis now builds the test-mode
multiplexer of the reference side's power-on synchronizer as an OA222 with the
consensus term of its data inputs, so ``por_rst_n`` reaches ``clock_seen`` in
the netlist although it carries nothing while ``test_mode`` is low. That
crossing is listed with scheme other and its reason (design review, Z5), and
the check passed 9 of 9.

.. code-block:: text

    fail reset/fabric_rst_n: por_rst_n to u_reset_ctrl.clock_seen: stage 1 of 2 (u_reset_ctrl.clock_seen) must feed one flip-flop of its own clock and nothing else

The figures of top-signoff-7 and of this run are listed below, the sign-off's
but the cells and drops, which are the own target check's.

=============================  ===============  ===============
Figure                         top-signoff-7    top-signoff-8
=============================  ===============  ===============
Setup (ps)                     +41.5            +24.9
Hold (ps)                      +19.3            +17.8
Cells as placed, bound 23,000  22,731           22,306
Power (mW), bound 245.92       234.29           234.22
Drop VDD / VSS / VDD_PLL,      1.331% / 1.301%  1.331% / 1.301%
both levels                    / 0.214%         / 0.214%
Mutants, all / control         26/30, 18/20     28/30, 18/20
Steps a cycle (sign-off bench) 0.9878           0.9873
=============================  ===============  ===============

The worst setup path runs from ``mem_req_ready`` into the miss arbiter's
request register (+24.9 ps, slow corner, functional mode), with its capture
clock 59.2 ps early, and the worst hold path is a scan path between the
counter snapshot's registers (+17.8 ps, fast corner). Both meet their bars
of +20 and +10 ps. The worst paths of each mode and corner are in
paths-top-signoff-8.rst, and the input nets in inputs-top-signoff-8.rst. The
route stage's port ECO (``flow/smem_cluster/port_eco.tcl``) ran as in
top-signoff-7 and left the request outputs at +112.8 ps setup and the port's
outputs at +45.7 ps hold. The bench figure moved from 0.9878 to 0.9873
because bring-up now waits three fabric edges after the release. The draw's
survivors are 12 and 17 over all modules, the same two mutants that the
draw before numbered 12 and 18, and 93 and 104 of the control draw; mutant
20 was proved equivalent.

4. Own Checks and Hand-off
==========================

``make own`` passed but for the four-state run of the top, whose first
register write came one fabric edge after the release and got ERROR. The
run now waits three fabric edges, as the bring-up sequence gives
(integration notes, section 6.1), and passed 2 of 2. The others passed:
scan 10 of 10 and 47 of 47, targets 21 of 21, flat timing 108 of 108 (setup
+33.3 ps, ports +24.5 ps; hold +13.2 ps, ports +19.1 ps), mutant proofs 11
of 11, and the seed sweep with every seed of 1 to 40 at 0.95 or more (lowest
0.9829 at seed 32, mean 0.9876). The hand-off check passed 29, failed 0 and
left 4 open for timing, with every port group between 4.8 ps better and
7.1 ps worse than the sign-off, and passed 15 with 1 open for the abstract.

5. Not Checked
==============

The lane was built again and gave every figure of lane-signoff-4, and its
worst paths record came out unchanged. The sign-off bench's twelve runs took
36.0 s of simulation beside the rest of the sign-off, against its limit of
40 s. A data phase that ends at the first edge of a reset, whose write the
reset overrides, is not run. The SRAMs' figures rest on their typical-only
views and are estimates.
