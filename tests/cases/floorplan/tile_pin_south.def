VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 20004 30048 ) N ;
    - sample_i[0] + NET sample_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 10020 192 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 12036 30048 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 14052 30048 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - sample_i[0] ( PIN sample_i[0] ) ( first D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - chain ( first QN ) ( second SI ) ( second D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) ;
END NETS
END DESIGN
