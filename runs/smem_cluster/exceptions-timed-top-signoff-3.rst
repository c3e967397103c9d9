==============================================================
top-signoff-3: Exceptions Inside One Clock, Timed Without Them
==============================================================

Each exception of run top-signoff-3 that bounds or cuts paths inside one clock was taken out of a
copy of its constraints, and its paths were timed once with it and once without it, on the run's
database and parasitics. Setup is timed at the slow corner and hold at the fast one. The worst path
of each is given, with its slack in ps, and the number of its endpoints that it relaxes.

This file is written by ``scripts/records/records.py`` (``make records-effects
RECORDS_TOP_RUN=top-signoff-3``); edit the generator, not the file.

1. Paths With and Without Each Exception
========================================

The table below lists the exceptions in the order of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 12 26 6 22 22 8

   * - Mode
     - Line
     - Exception
     - Corner
     - With it
     - Without it
     - Relaxed
   * - func
     - smem_cluster_func.sdc:143
     - ``set_max_delay 1176.5 -from [get_ports scan_in[*]]``
     - slow
     - +279.2 ps, ``scan_in[14]`` to ``u_lane7``
     - +279.2 ps, ``scan_in[14]`` to ``u_lane7``
     - 0 of 20
   * - func
     - smem_cluster_func.sdc:145
     - ``set_max_delay 1176.5 -to [get_ports scan_out[*]]``
     - slow
     - +85.0 ps, ``u_lane6`` to ``scan_out[12]``
     - +588.1 ps, ``u_lane6`` to ``scan_out[12]``
     - 0 of 20
   * - shift
     - smem_cluster_shift.sdc:153
     - ``set_false_path -hold -to [get_pins {u_reset_ctrl.u_*_rst_sync.stage*/RESETN}]``
     - fast
     - no path
     - -295.3 ps, ``u_reset_ctrl.u_ref_rst_sync.stage2$_DFF_PN0_`` to ``u_reset_ctrl.u_core_rst_sync.stage1$_DFF_PN0_``
     - 2 of 2

Relaxed counts the endpoints of the exception's paths that have more slack with it than without it,
or that only without it are timed at all.
