VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 2 ;
    - VIA23_1_2_36_36 + RECT M2 ( -30 -9 ) ( 30 9 ) + RECT M3 ( -9 -30 ) ( 9 30 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - VIA34_1_1_40_40 + RECT M3 ( -20 -9 ) ( 20 9 ) + RECT M4 ( -9 -20 ) ( 9 20 ) + RECT V3 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 810 270 ) N ;
    - spare_g0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1350 270 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - held_net ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 18 ( 300 306 ) ( 840 306 ) ;
END SPECIALNETS
NETS 2 ;
    - new_net ( u_b Y ) ( spare_g0_nand2 A ) + USE SIGNAL
      + ROUTED M3 ( 860 300 ) ( * 420 )
      NEW M3 ( 860 420 ) VIA34_1_1_40_40 ;
    - moved\[0\] ( spare_g0_nand2 Y ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 300 250 ) ( 1380 * ) ;
END NETS
END DESIGN
