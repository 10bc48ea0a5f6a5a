VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 4 ;
    - u_a sg13g2_buf_1 + PLACED ( 10000 10000 ) N ;
    - u_b sg13g2_buf_1 + PLACED ( 20000 10000 ) N ;
    - u_c sg13g2_buf_1 + PLACED ( 300000 300000 ) N ;
    - eco_buffer1 sg13g2_buf_4 + PLACED ( 15000 10000 ) N ;
END COMPONENTS
NETS 3 ;
    - n_ab ( u_a X ) ( eco_buffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10500 10500 ) ( 15500 * )
      NEW Metal1 ( 15500 10500 ) Via1_XY ;
    - eco_net1 ( eco_buffer1 X ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 15500 10500 ) ( 20500 * )
      NEW Metal1 ( 10500 10500 ) Via1_XY ;
    - n_bc ( u_b X ) ( u_c A ) + USE SIGNAL
      + ROUTED Metal3 ( 20500 10500 ) ( 300500 * )
      NEW Metal3 ( 300500 10500 ) ( * 300500 ) ;
END NETS
END DESIGN
