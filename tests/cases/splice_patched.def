VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - VIA23_1_2_36_36 + RECT M2 ( -30 -9 ) ( 30 9 ) + RECT M3 ( -9 -30 ) ( 9 30 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 810 270 ) N ;
    - spare_g0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1350 270 ) N ;
END COMPONENTS
NETS 3 ;
    - held_net ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 300 306 ) ( 840 * )
      NEW M2 ( 300 306 ) VIA23_1_2_36_36 ;
    - new_net ( u_b Y ) ( spare_g0_nand2 A ) + USE SIGNAL ;
    - moved\[0\] ( spare_g0_nand2 Y ) ( u_a A ) + USE SIGNAL ;
END NETS
END DESIGN
