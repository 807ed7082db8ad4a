VERSION 5.8 ;
DESIGN splice_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 2 ;
    - held ( u_a A ) + USE SIGNAL
      + ROUTED Metal4 ( 1000 5000 ) ( 9000 * ) ;
    - changed ( u_a Y ) ( u_b A ) + USE SIGNAL ;
END NETS
END DESIGN
