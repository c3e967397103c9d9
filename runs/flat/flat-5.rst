==================================================
flat-5: Port Paths of the Top Timed Flat, No Credit
==================================================

1. Purpose
==========

Run flat-4 passed hold from ``scan_in[16]`` in shift at the fast corner only
after the script had added the generated core clock's latency spread (26.6 ps)
as a credit that the router's timer does not take, and that no chip timer
takes either. The credit was removed from ``flat_timing.tcl``, and the top was
laid out with buffers that hold the scan inputs at their first stage (run
top-signoff-5). flat-5 is ``make own-flat`` inside the release run release-5,
on the final layouts and whole sign-off runs of commit c14e558. The summary
lines of the four sessions are kept in ``flat-5.txt``.

2. Results
==========

Every item passed, 108 of 108. The worst figures are listed below with those
of flat-4, which held the credit. Slacks are in ps.

==========================  ===============================  ===============================
Figure                      flat-4 (top-signoff-3)           flat-5 (top-signoff-5)
==========================  ===============================  ===============================
Port setup                  +14.1, ``mem_req_ready``         +74.1, ``scan_out[13]`` from lane 6
Port hold                   +17.5, ``read_in_data[61]``      +22.1, ``scan_in[0]`` into lane 0,
                                                             shift fast
Register setup              +40.6, inside lane 3             +40.6, inside lane 3
Register hold               +10.9, inside lane 0             +10.9, inside lane 0
Credit taken back           26.6 at the fast corner          none
==========================  ===============================  ===============================

The first layout without the scan inputs' extra buffers (run top-route-3)
failed the scan group's hold in shift at the fast corner by 3.0 ps, the only
failure of its 108 items. The register paths inside the lanes are unchanged,
since the lane was not laid out again.

3. Not Checked
==============

The sessions ran in the router's timer only, and the typical corner was not
run. The output ports' hold reads lower flat than in the sign-off (flat-4,
section 4.3); the integration notes say which figure the chip should take.
