VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 185 BY 1 STEP 54 0 ;
TRACKS X 32 DO 156 STEP 64 LAYER M7 ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64 ;
END NONDEFAULTRULES
COMPONENTS 8 ;
    - root_buffer BUFx4_ASAP7_75t_L + PLACED ( 1026 270 ) FS ;
    - leaf_buffer BUFx4_ASAP7_75t_L + PLACED ( 1026 540 ) N ;
    - crowded_flop SDFHx1_ASAP7_75t_L + PLACED ( 2052 270 ) FS ;
    - neighbour AND2x2_ASAP7_75t_L + PLACED ( 3402 270 ) FS ;
    - padded_flop SDFHx1_ASAP7_75t_L + PLACED ( 5022 270 ) FS ;
    - fill FILLER_ASAP7_75t_L + PLACED ( 4914 270 ) FS ;
    - spare_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 6480 540 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + FIXED ( 7020 540 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 1200 0 ) N ;
    - data_out + NET data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 544 5336 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
      + ROUTED M4 ( 1200 24 ) ( 1200 400 )
      NEW M6 ( 1200 400 ) ( 1200 450 ) ;
    - clock_leaf ( root_buffer Y ) ( leaf_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M7 ( 1440 400 ) ( 1440 700 )
      NEW M6 ( 1100 700 ) ( 1440 700 ) ;
    - data ( crowded_flop QN ) ( neighbour A ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M7 ( 544 500 ) ( 544 5336 )
      NEW M7 ( 160 500 ) ( 160 4000 ) ;
END NETS
END DESIGN
