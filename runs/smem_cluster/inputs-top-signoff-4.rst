===========================
Input Nets of top-signoff-4
===========================

Each input port's routed net in the top's final database of run top-signoff-4, its total capacitance
in the sign-off's slow-corner extraction, the distance from its pin to the nearest load, and the pin
capacitance that the slow-corner timing view gives it (smem_cluster_ss.lib).

This file is written by ``scripts/records/records.py`` (``make records-inputs
RECORDS_TOP_RUN=top-signoff-4``); edit the generator, not the file.

1. Longest Nets
===============

The 5 longest of 375 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``mem_rsp_data[108]``     152.2          21.18      1              151.7  BUFx2_ASAP7_75t_L                 21.70
``mem_rsp_data[115]``     151.3          19.54      1              150.8  BUFx2_ASAP7_75t_L                 20.06
``mem_rsp_data[106]``     150.9          19.61      1              150.8  BUFx2_ASAP7_75t_SL                20.14
``mem_rsp_data[100]``     150.5          20.84      1              148.6  BUFx2_ASAP7_75t_L                 21.36
``mem_rsp_data[10]``      150.3          28.30      1              149.9  BUFx2_ASAP7_75t_L                 28.82
=====================  ========  =============  =====  =================  ===================  ==================

2. Longest Nets outside the Memory Fabric Port
==============================================

The 5 longest of 237 input nets are listed below.

==================  ========  =============  =====  =================  ===================  ==================
Port                Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
==================  ========  =============  =====  =================  ===================  ==================
``ahb_hwdata[17]``     134.8          26.93      1              130.1  INVx2_ASAP7_75t_R                 28.04
``scan_in[6]``         132.2          18.69      1              128.7  INVx3_ASAP7_75t_R                 20.34
``core_rst_n``         128.2          18.44      1              124.9  BUFx3_ASAP7_75t_R                 19.03
``scan_in[4]``         128.1          20.65      1              126.5  INVx3_ASAP7_75t_R                 22.29
``ahb_hwdata[16]``     127.9          26.26      1              124.6  BUFx5_ASAP7_75t_R                 26.84
==================  ========  =============  =====  =================  ===================  ==================

3. Named Ports
==============

The ports named on the command line are listed below.

==================  ========  =============  =====  =================  ===================  ==================
Port                Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
==================  ========  =============  =====  =================  ===================  ==================
``seed_out_ready``     113.5          21.45      1              113.4  INVx1_ASAP7_75t_R                 22.03
==================  ========  =============  =====  =================  ===================  ==================

4. Largest Pin Capacitances
===========================

The largest pin capacitance that the view gives in each group is listed below.

======  ====================  ==================  ========
Group   Port                  View pin cap. (fF)  Net (um)
======  ====================  ==================  ========
memory  ``mem_rsp_data[17]``               37.45     144.3
other   ``scan_in[11]``                    28.61     124.7
======  ====================  ==================  ========
