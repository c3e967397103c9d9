=============================================
top-decks-1: DRC, LVS and the PLL Ring Wiring
=============================================

1. Purpose
==========

The run held the routed top's GDS, with the lanes' layout merged, to the
kit's DRC deck and to the sign-off's LVS trace, and the routing to the PLL
ring's keep-out.

2. Results
==========

The sign-off's DRC at the top checks 360 windows of 10 um, a fifth of the die.
Four windows at a time took about 18 minutes for 40 of them, so the run was
stopped there and its markers were read from the windows done. The rules that
stock blocks do not break are listed below, from the layout of top-route-1.

=============  =======  =========================================================
Rule           Markers  Place
=============  =======  =========================================================
M6.W.2         133      M6 pads of the M5-to-M8 via stacks of the spine's grid
GCUT.AUX.1     104      edges of abutting decap cells in the spine
V7.M7.EN.1     20       M7 pads of the same via stacks
M2.A.1         6        router wiring
M3.A.1         2        router wiring
M5.W.5         2        router wiring at a south lane's pin edge
M2.S.2, M2.S.6 1        router wiring
=============  =======  =========================================================

LVS passed (7 of 7 items) on the layout of top-route-1 with the lane's GDS of
the same time. A first LVS had failed with "smem_lane is not drawn as in its
library", because the lane's flow had written a new GDS after the top's merge;
``make cluster-final`` now merges again whenever the lane's GDS changes.

3. Diagnosis and Decisions
==========================

M6.W.2 limits M6, a horizontal layer, to 0.64 um of vertical width. The
spine's M5 straps reach the M8 straps through stacked vias whose M6 and M7
pads ran the full 1.6 um width of the M8 strap. The stacks now hold at most
seven rows of cuts (``add_pdn_connect -max_rows 7``). The kit's deck, run by
hand on 20 x 20 um clips of the new GDS around three of the former marker
sites, showed no marker of M6.W.2, V7.M7.EN.1, GCUT.AUX.1 or M2.A.1 there,
only rules that stock blocks break too.

The project's own target check found one signal net (``net3559``, a
``dispatch_data`` bit to lanes 0 and 4) on M4 and M5 inside the PLL's ring.
The PLL's own obstructions on M4 and M5 stop 0.6 um short of its east face,
and the net ran up that strip from one pin slot of the ring to another. The
ring's east side now covers that strip as well, but for the slots. After the
change the check reads "0 signal nets below M7 in the ring".

4. Not Checked
==============

No complete DRC run was made on the final layout; GCUT.AUX.1 was not
explained, and it may stand elsewhere on the die.
