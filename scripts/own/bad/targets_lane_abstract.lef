# -----------------------------------------------------------------------------
# targets_lane_abstract.lef : lane outline for the target check's bad inputs
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO smem_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120.000 BY 110.000 ;
END smem_lane

END LIBRARY
