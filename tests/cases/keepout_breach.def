VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN schorl_ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224250 149850 ) ;
COMPONENTS 2 ;
    - u_cfg.status_q SDFHx1_ASAP7_75t_R + PLACED ( 214000 140000 ) N ;
    - u_fetch.buffer_q SDFHx1_ASAP7_75t_R + PLACED ( 100000 40000 ) N ;
END COMPONENTS
PINS 2 ;
    - m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 149808 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 200000 149808 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 204250 129850 ) ( 224250 149850 ) ;
END BLOCKAGES
NETS 2 ;
    - m_axi_arvalid ( PIN m_axi_arvalid ) ( u_fetch.buffer_q QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fetch.buffer_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
