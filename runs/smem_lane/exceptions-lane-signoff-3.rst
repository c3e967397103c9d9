=============================================
lane-signoff-3: Timing Exceptions of the Lane
=============================================

The timing check of run lane-signoff-3 read 4 exceptions in its modes (func, shift), which cover 0
endpoints in all, counted once for each exception and mode, of 35,736 timed endpoints. Each is
listed below with the comment that gives its reason and the paths that it covers. Case analysis sets
no path, and the check counts no endpoints for it.

This file is written by ``scripts/records/records.py`` (``make records-exceptions
RECORDS_LANE_RUN=lane-signoff-3``); edit the generator, not the file.

1. Exceptions
=============

The exceptions are listed below by mode, in the order of the constraints. The kind and the proof are
taken from ``scripts/records/proofs.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 12 30 8 30 8 30

   * - Mode
     - Line
     - Exception
     - Endpoints
     - Reason
     - Kind
     - Proof
   * - func
     - smem_lane_func.sdc:23
     - ``set_case_analysis 0 [get_ports scan_en]``
     - not counted
     - No scan shift in functional mode: every flip-flop takes its data input. Read only where ``![info exists ::env(SCAN_CONTROLS_FREE)]``.
     - Mode
     - Scan enable high is timed in the shift mode, and its switching in no mode of the sign-off.
   * - func
     - smem_lane_func.sdc:25
     - ``set_case_analysis 0 [get_ports test_mode]``
     - not counted
     - No test mode in functional mode: the clock gates follow their enables. Read only where ``![info exists ::env(SCAN_CONTROLS_FREE)]``.
     - Mode
     - Test mode high is timed in the shift mode. Capture, test mode high with scan enable low, is timed in no mode.
   * - shift
     - smem_lane_shift.sdc:19
     - ``set_case_analysis 1 [get_ports scan_en]``
     - not counted
     - Shift: every scan flip-flop takes its scan input.
     - Mode
     - Scan enable low is timed in the functional mode.
   * - shift
     - smem_lane_shift.sdc:21
     - ``set_case_analysis 1 [get_ports test_mode]``
     - not counted
     - Test mode holds the clock gates open, so that every chain shifts.
     - Mode
     - Test mode low is timed in the functional mode.

2. Exceptions Inside One Clock
==============================

None of the exceptions read bounds or cuts paths that start and end on one clock.
