=======================
Input Nets of release-8
=======================

Each input port's routed net in the top's final database of run release-8, its total capacitance in
the sign-off's slow-corner extraction, the distance from its pin to the nearest load, and the pin
capacitance that the slow-corner timing view gives it (smem_cluster_ss.lib).

This file is written by ``scripts/records/records.py`` (``make records-inputs
RECORDS_TOP_RUN=release-8``); edit the generator, not the file.

1. Longest Nets
===============

The 5 longest of 375 input nets are listed below.

=====================  ========  =============  =====  =================  ===================  ==================
Port                   Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
=====================  ========  =============  =====  =================  ===================  ==================
``mem_rsp_data[107]``     153.9          21.92      1              151.3  BUFx2_ASAP7_75t_L                 22.44
``mem_rsp_data[109]``     153.1          21.48      1              152.8  BUFx3_ASAP7_75t_SL                22.10
``mem_rsp_data[110]``     153.1          20.83      1              152.4  BUFx2_ASAP7_75t_R                 21.33
``mem_rsp_data[101]``     150.1          21.19      1              150.0  BUFx2_ASAP7_75t_R                 21.69
``mem_rsp_data[122]``     149.6          18.50      1              149.2  BUFx2_ASAP7_75t_L                 19.02
=====================  ========  =============  =====  =================  ===================  ==================

2. Longest Nets outside the Memory Fabric Port
==============================================

The 5 longest of 237 input nets are listed below.

====================  ========  =============  =====  =================  ===================  ==================
Port                  Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
====================  ========  =============  =====  =================  ===================  ==================
``fabric_clk``            82.4          11.74      1               82.4  BUFx12f_ASAP7_75t_R               13.92
``ref_clk``               59.1           7.49      1               58.8  BUFx12f_ASAP7_75t_R                9.66
``read_in_data[57]``       4.7           0.61      1                4.7  BUFx4_ASAP7_75t_R                  1.12
``read_in_data[47]``       4.7           0.65      1                4.7  BUFx2_ASAP7_75t_R                  1.16
``read_in_data[19]``       4.5           0.68      1                4.5  BUFx2_ASAP7_75t_R                  1.19
====================  ========  =============  =====  =================  ===================  ==================

3. Named Ports
==============

The ports named on the command line are listed below.

==================  ========  =============  =====  =================  ===================  ==================
Port                Net (um)  Net cap. (fF)  Loads  Nearest load (um)  Nearest load's cell  View pin cap. (fF)
==================  ========  =============  =====  =================  ===================  ==================
``seed_out_ready``       3.1           0.30      1                3.1  BUFx2_ASAP7_75t_R                  0.81
==================  ========  =============  =====  =================  ===================  ==================

4. Largest Pin Capacitances
===========================

The largest pin capacitance that the view gives in each group is listed below.

======  ====================  ==================  ========
Group   Port                  View pin cap. (fF)  Net (um)
======  ====================  ==================  ========
memory  ``mem_rsp_data[64]``               35.28     125.6
other   ``fabric_clk``                     13.92      82.4
======  ====================  ==================  ========
