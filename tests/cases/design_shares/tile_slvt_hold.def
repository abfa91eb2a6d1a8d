VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - logic0 NAND2x1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - logic1 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - logic2 INVx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - logic3 INVx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - fast0 NAND2x1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - fast2 INVx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - fast3 INVx2_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - hold1 BUFx12f_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx12f_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 10008 19808 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
