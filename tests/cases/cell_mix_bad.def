VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
