VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 50000 ) ;
VIAS 1 ;
    - via1_2_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 4 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx9_ASAP7_75t_L + PLACED ( 1620 1080 ) FS ;
    - u_ram fakeram7_256x32 + FIXED ( 12000 4000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1212 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 24958 4060 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 4000 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 4000 1350 )
      NEW M2 0 + SHAPE STRIPE ( 1000 1350 ) via1_2_rail DO 3 BY 1 STEP 1000 0 ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M4 ( 0 1212 ) ( 1116 * )
      NEW M3 ( 1116 1212 ) VIA34
      NEW M2 ( 1116 1215 ) VIA23
      NEW M1 ( 1116 1215 ) VIA12 ;
    - n1 ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 1206 1215 ) ( 1656 * )
      NEW M1 ( 1206 1215 ) VIA12
      NEW M1 ( 1656 1215 ) MASK 1 VIA12 ;
    - y ( u_buf Y ) ( u_ram rd_out[0] ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
