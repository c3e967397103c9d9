=====================================================
eco1-1: First ECO Layout, Netlist Names Clash
=====================================================

1. Purpose
==========

The first layout of change order 1 that the sign-off judged, made by the ECO
stage as first written on the routed top of release 1.3. That form was not
committed; commit d383934 holds the stage with the fixes of this run and of
run eco1-2. The start is the routed top of release 1.3
(the layout of run top-signoff-5, rebuilt from commit c14e558's scripts). It
was judged with ``signoff run signoff/smem_cluster_eco1.toml --only
frozen,slack,crossings,electrical``.

Before it, the stage was run several times while it was written, each time
judged only by its own report (``eco1.txt``), whose timing after global
routing takes estimates on every net. Those runs found three faults of the
stage itself: chain 18 was traced through 12 of its 1,298 flip-flops, because
the trace stopped at the inverter pairs of repair on the scan links; the new
register instances were named without the escaped brackets of the start
cells; and the read data path from ``data_valid`` missed by 520 ps on the
estimates, with weak cells placed at the centre of their far-apart pins. Each
was mended before this run: the trace follows buffers and inverters, the names
take the start cells' escaping, and the read data cells stand beside the
address registers and the output buffers, with a buffer beside
``data_valid``.

2. Result
=========

======================  ==========================================================
Check                   Result
======================  ==========================================================
slack                   Pass, setup +73.2 ps, hold +18.3 ps (release 1.3: the same)
electrical              Pass
crossings, frozen       Error. The netlist reader refused the layout's netlist:
                        ``Cannot add cell \eco1_hrdata_0 because a signal with
                        the same name was already created``
======================  ==========================================================

3. Fix
======

The stage named a new net and a new cell alike (``eco1_hrdata_0``,
``eco1_read_valid``). Every new net now ends in ``_net``.

4. Not checked
==============

Every check but the four above.
