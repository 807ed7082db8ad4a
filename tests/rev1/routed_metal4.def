VERSION 5.8 ;
DESIGN splice_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 1000 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - changed ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 1500 ) ( * 3000 )
      NEW Metal4 ( 1500 3000 ) ( 9500 * )
      NEW Metal2 ( 9500 1500 ) ( * 3000 ) ;
END NETS
END DESIGN
