# -----------------------------------------------------------------------------
# targets_bad_cluster.def : top layout that misses every layout target
# -----------------------------------------------------------------------------
# Channels 0/1, 1/2 and 5/6 are 14, 24 and 28 um wide, lane 7 stands out of
# its row, three of four cells are SLVT, a buffer and a wire on M3 lie in the
# PLL's ring, VDD_PLL also reaches a buffer's VDD pin, and one of its M8
# straps touches a VDD strap. The divider net may cross the ring, but the
# enable net crosses it on M6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smem_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 300000 ) ;
COMPONENTS 13 ;
    - u_lane0 smem_lane + FIXED ( 2000 188000 ) N ;
    - u_lane1 smem_lane + FIXED ( 136000 188000 ) N ;
    - u_lane2 smem_lane + FIXED ( 280000 188000 ) N ;
    - u_lane3 smem_lane + FIXED ( 410000 188000 ) N ;
    - u_lane4 smem_lane + FIXED ( 2000 2000 ) FS ;
    - u_lane5 smem_lane + FIXED ( 132000 2000 ) FS ;
    - u_lane6 smem_lane + FIXED ( 280000 2000 ) FS ;
    - u_lane7 smem_lane + FIXED ( 410000 122000 ) FS ;
    - u_pll clk_pll + FIXED ( 6000 150000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 38000 160000 ) N ;
    - buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 100000 130000 ) N ;
    - buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 100000 131000 ) N ;
    - buffer3 BUFx2_ASAP7_75t_R + PLACED ( 100000 132000 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 50000 120000 ) ( 50000 180000 ) ;
    - VDD_PLL ( PIN VDD_PLL ) ( * VDD_PLL ) ( buffer1 VDD ) + USE POWER
      + ROUTED M8 2000 + SHAPE STRIPE ( 20000 160000 ) ( 51000 160000 ) ;
END SPECIALNETS
NETS 3 ;
    - stray ( buffer1 Y ) ( buffer2 A ) + USE SIGNAL
      + ROUTED M3 ( 40000 140000 ) ( 40000 170000 ) ;
    - divider0 ( u_pll divider[0] ) ( buffer3 Y ) + USE SIGNAL
      + ROUTED M4 ( 36000 165000 ) ( 44000 165000 ) ;
    - enable0 ( u_pll enable ) ( buffer2 Y ) + USE SIGNAL
      + ROUTED M6 ( 36000 168000 ) ( 44000 168000 ) ;
END NETS
END DESIGN
