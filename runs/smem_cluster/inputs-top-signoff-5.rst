===========================
Input Nets of top-signoff-5
===========================

Each input port's routed net in the top's final database of run top-signoff-5, its total capacitance
in the sign-off's slow-corner extraction, the distance from its pin to the nearest load, and the pin
capacitance that the slow-corner timing view gives it (smem_cluster_ss.lib).

This file is written by ``scripts/records/records.py`` (``make records-inputs
RECORDS_TOP_RUN=top-signoff-5``); edit the generator, not the file.

1. Longest Nets
===============

The 5 longest of 375 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``mem_rsp_data[108]``     152.2          28.33      1              151.7  BUFx2_ASAP7_75t_R                 28.84
``mem_rsp_data[115]``     151.5          20.12      1              150.8  BUFx2_ASAP7_75t_R                 20.63
``mem_rsp_data[106]``     151.2          19.91      1              150.8  BUFx2_ASAP7_75t_R                 20.41
``mem_rsp_data[110]``     150.7          30.02      1              148.6  BUFx2_ASAP7_75t_R                 30.53
``mem_req_ready``         150.4          18.25      1              150.3  BUFx3_ASAP7_75t_SL                18.87
=====================  ========  =============  =====  =================  ===================  ==================

2. Longest Nets outside the Memory Fabric Port
==============================================

The 5 longest of 237 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``ref_clk``                59.6           7.75      1               59.1  BUFx12f_ASAP7_75t_R                9.93
``scan_en``                 5.5           0.89      1                5.5  BUFx2_ASAP7_75t_R                  1.39
``ahb_haddr[5]``            5.5           0.68      1                5.5  BUFx3_ASAP7_75t_R                  1.27
``read_in_data[120]``       4.9           0.72      1                4.9  BUFx4_ASAP7_75t_R                  1.23
``read_in_data[104]``       4.8           0.56      1                4.8  BUFx4_ASAP7_75t_R                  1.07
=====================  ========  =============  =====  =================  ===================  ==================

3. Named Ports
==============

The ports named on the command line are listed below.

==================  ========  =============  =====  =================  ===================  ==================
Port                Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
==================  ========  =============  =====  =================  ===================  ==================
``seed_out_ready``       3.2           0.32      1                3.2  BUFx2_ASAP7_75t_R                  0.83
==================  ========  =============  =====  =================  ===================  ==================

4. Largest Pin Capacitances
===========================

The largest pin capacitance that the view gives in each group is listed below.

======  =====================  ==================  ========
Group   Port                   View pin cap. (fF)  Net (um)
======  =====================  ==================  ========
memory  ``mem_rsp_data[107]``               37.61     143.4
other   ``ref_clk``                          9.93      59.6
======  =====================  ==================  ========
