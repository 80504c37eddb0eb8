VERSION 5.8 ;
NETS 2 ;
    - n1 ( u1 A ) ( u2 Y ) + USE SIGNAL ;
    - n2 ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 10 * ) ;
END NETS
END DESIGN
