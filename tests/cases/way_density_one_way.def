VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lemur_rpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 846 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97470 FS DO 846 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_lookup.g_way\[0\].u_way.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 3240 13740 ) FN ;
    - u_lookup.g_way\[0\].u_way.g_bank\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 25960 13740 ) N ;
END COMPONENTS
END DESIGN
