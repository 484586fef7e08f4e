VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_used_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45036 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 834 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 834 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 FS DO 834 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 N DO 834 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - tap_west TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - tap_east TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 44928 270 ) FS ;
    - fill_east FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 44928 540 ) N ;
    - decap_east DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 44604 810 ) FS ;
    - logic_tie TIEHIx1_ASAP7_75t_L + PLACED ( 44820 1080 ) N ;
    - in_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - and_gate AND2x2_ASAP7_75t_L + PLACED ( 8000 270 ) FS ;
    - enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - data_flop SDFHx1_ASAP7_75t_L + PLACED ( 14000 540 ) N ;
    - inverter_1 INVx2_ASAP7_75t_L + PLACED ( 20000 540 ) N ;
    - inverter_2 INVx2_ASAP7_75t_L + PLACED ( 26000 270 ) FS ;
    - inverter_3 INVx2_ASAP7_75t_L + PLACED ( 32000 270 ) FS ;
    - inverter_4 INVx2_ASAP7_75t_L + PLACED ( 38000 810 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 43000 810 ) FS ;
    - load_flop SDFHx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - load_inverter INVx2_ASAP7_75t_L + PLACED ( 36000 1080 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 32000 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 4104 540 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 4590 540 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 19008 810 ) FS ;
    - spare_1_inv_0 INVx2_ASAP7_75t_L + PLACED ( 19224 810 ) FS ;
    - spare_1_inv_1 INVx2_ASAP7_75t_L + PLACED ( 19494 810 ) FS ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + PLACED ( 19764 810 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 20304 810 ) FS ;
    - spare_2_tie TIELOx1_ASAP7_75t_L + PLACED ( 34020 540 ) N ;
    - spare_2_inv_0 INVx2_ASAP7_75t_L + PLACED ( 34236 540 ) N ;
    - spare_2_inv_1 INVx2_ASAP7_75t_L + PLACED ( 34506 540 ) N ;
    - spare_2_nand NAND2x1_ASAP7_75t_L + PLACED ( 34776 540 ) N ;
    - spare_2_flop SDFHx1_ASAP7_75t_L + PLACED ( 35316 540 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 22464 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 405 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 45036 945 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 23464 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 24464 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 25464 0 ) N ;
END PINS
NETS 23 ;
    - core_clk ( PIN core_clk ) ( data_flop CLK ) ( load_flop CLK ) ( spare_0_flop CLK ) ( spare_1_flop CLK )
      ( spare_2_flop CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( in_buffer A ) + USE SIGNAL ;
    - data_1 ( in_buffer Y ) ( and_gate A ) ( and_gate B ) + USE SIGNAL ;
    - data_2 ( and_gate Y ) ( data_flop D ) + USE SIGNAL ;
    - data_3 ( data_flop QN ) ( inverter_1 A ) ( spare_1_flop SI ) + USE SIGNAL ;
    - data_4 ( inverter_1 Y ) ( spare_0_nand A ) ( spare_0_nand B ) + USE SIGNAL ;
    - eco_1 ( spare_0_nand Y ) ( inverter_2 A ) + USE SIGNAL ;
    - data_5 ( inverter_2 Y ) ( inverter_3 A ) + USE SIGNAL ;
    - data_6 ( inverter_3 Y ) ( inverter_4 A ) ( spare_1_flop D ) ( spare_2_nand A ) ( spare_2_nand B ) + USE SIGNAL ;
    - eco_4 ( spare_1_flop QN ) ( load_flop D ) ( spare_2_flop SI ) + USE SIGNAL ;
    - eco_6 ( spare_2_flop QN ) ( load_flop SI ) + USE SIGNAL ;
    - eco_3 ( spare_2_nand Y ) ( load_inverter A ) + USE SIGNAL ;
    - data_7 ( inverter_4 Y ) ( out_buffer A ) + USE SIGNAL ;
    - data_out ( out_buffer Y ) ( PIN data_out ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( enable_buffer Y ) ( data_flop SE ) ( spare_1_flop SE ) ( spare_2_flop SE ) ( load_flop SE )
      ( spare_0_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_flop SI ) + USE SIGNAL ;
    - load_out ( load_flop QN ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_3 ( spare_0_flop QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_inv_0 A ) ( spare_1_nand A ) ( spare_1_nand B ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_inv_0 A ) ( spare_2_inv_1 A ) ( spare_2_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
