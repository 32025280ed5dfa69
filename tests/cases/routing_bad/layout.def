VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - u_bond bondpad_70x70 + FIXED ( 10000 10000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 200000 200000 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 45000 45000 ) N ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 300000 300000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal2 RECT ( 100000 100000 ) ( 150000 150000 ) ;
    - PLACEMENT RECT ( 100000 100000 ) ( 150000 150000 ) ;
END BLOCKAGES
NETS 3 ;
    - a ( PIN a ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal3 ( 45000 45000 ) ( 200000 * )
      NEW Metal5 ( 200000 45000 ) TopVia1EWNS
      NEW TopMetal1 ( 200000 45000 ) ( * 200000 ) ;
    - b ( PIN b ) ( u_buf X ) + USE SIGNAL
      + ROUTED Metal2 ( 90000 120000 ) ( 300000 * ) ;
    - c ( u_buf A ) + USE SIGNAL
      + ROUTED Metal4 ( 200000 200000 ) ( * 210000 ) ;
END NETS
END DESIGN
