===========================
Input Nets of top-signoff-8
===========================

Each input port's routed net in the top's final database of run top-signoff-8, its total capacitance
in the sign-off's slow-corner extraction, the distance from its pin to the nearest load, and the pin
capacitance that the slow-corner timing view gives it (smem_cluster_ss.lib).

This file is written by ``scripts/records/records.py`` (``make records-inputs
RECORDS_TOP_RUN=top-signoff-8``); edit the generator, not the file.

1. Longest Nets
===============

The 5 longest of 375 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``mem_rsp_data[119]``     154.5          29.42      1              149.7  BUFx2_ASAP7_75t_R                 29.92
``mem_req_ready``         151.8          36.87      1              151.7  INVx3_ASAP7_75t_SL                38.63
``mem_rsp_data[112]``     150.2          29.63      1              148.6  BUFx2_ASAP7_75t_SL                30.17
``mem_rsp_data[121]``     150.1          31.30      1              146.1  INVx1_ASAP7_75t_R                 31.88
``mem_rsp_data[116]``     150.0          22.17      1              147.0  BUFx2_ASAP7_75t_SL                22.70
=====================  ========  =============  =====  =================  ===================  ==================

2. Longest Nets outside the Memory Fabric Port
==============================================

The 5 longest of 237 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``fabric_clk``             18.1           2.30      1               18.1  INVx6_ASAP7_75t_R                  5.53
``read_in_data[115]``      10.0           1.76      1               10.0  BUFx2_ASAP7_75t_R                  2.26
``read_in_data[22]``        9.1           1.03      1                9.1  BUFx2_ASAP7_75t_R                  1.53
``scan_en``                 5.7           0.86      1                5.7  BUFx2_ASAP7_75t_R                  1.36
``read_in_data[105]``       5.7           0.73      1                5.7  BUFx2_ASAP7_75t_R                  1.24
=====================  ========  =============  =====  =================  ===================  ==================

3. Named Ports
==============

The ports named on the command line are listed below.

==================  ========  =============  =====  =================  ===================  ==================
Port                Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
==================  ========  =============  =====  =================  ===================  ==================
``seed_out_ready``       3.1           0.54      1                3.0  BUFx2_ASAP7_75t_R                  1.04
==================  ========  =============  =====  =================  ===================  ==================

4. Largest Pin Capacitances
===========================

The largest pin capacitance that the view gives in each group is listed below.

======  =================  ==================  ========
Group   Port               View pin cap. (fF)  Net (um)
======  =================  ==================  ========
memory  ``mem_req_ready``               38.63     151.8
other   ``fabric_clk``                   5.53      18.1
======  =================  ==================  ========
