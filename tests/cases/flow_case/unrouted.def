VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
- routed_net ( u_a Y ) ( u_b A )
  + ROUTED M2 ( 1000 1000 ) ( 1000 2000 ) ;
- open_net ( u_b Y ) ( u_c A ) ;
END NETS
END DESIGN
