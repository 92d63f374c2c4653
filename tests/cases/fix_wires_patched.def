VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN schorl_ofe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 253530 169020 ) ;
VIAS 3 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
NETS 6 ;
    - _036329_ ( _090209_ Y ) ( u_cfg.u_aw_skid.out_data\[6\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 8685 24183 ) ( * 24381 )
      NEW M2 ( 8278 24381 ) ( 8685 * )
      NEW M2 ( 8685 24381 ) VIA23
      NEW M2 ( 8685 24183 ) VIA23
      NEW M1 ( 8278 24381 ) VIA12 ;
    - _038755_ ( _092624_ Y ) ( spare_g003_and2 A ) + USE SIGNAL
      + ROUTED M4 ( 62901 18540 ) ( 68589 * )
      NEW M3 ( 68589 18540 ) ( * 18549 )
      NEW M3 ( 62901 18540 ) ( * 18675 )
      NEW M2 ( 62883 18675 ) ( 62901 * )
      NEW M2 ( 68589 18549 ) ( 68607 * )
      NEW M3 ( 68589 18540 ) VIA34
      NEW M3 ( 62901 18540 ) VIA34
      NEW M2 ( 62901 18675 ) VIA23
      NEW M2 ( 68589 18549 ) VIA23
      NEW M1 ( 62883 18675 ) VIA12
      NEW M1 ( 68607 18549 ) VIA12 ;
    - eco_id_bit2_n ( spare_g003_and2 Y ) ( _092625_ A ) + USE SIGNAL ;
    - eco_read_select ( spare_g001_and2 Y ) ( spare_g001_ao22 B1 ) ( spare_g002_or2 B ) + USE SIGNAL
      + ROUTED M5 ( 63372 14416 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 46764 14416 ) RECT ( -12 -28 12 -15 ) 
      NEW M6 ( 46764 14416 ) ( 63372 * )
      NEW M5 ( 63372 14316 ) ( * 14416 )
      NEW M5 ( 46764 14416 ) ( * 14508 )
      NEW M4 ( 40635 14508 ) ( 46764 * )
      NEW M4 ( 63372 14316 ) ( 63909 * )
      NEW M3 ( 63909 14316 ) ( * 14391 )
      NEW M3 ( 40635 14463 ) ( * 14508 )
      NEW M3 ( 38907 14391 ) ( * 14463 )
      NEW M2 ( 38853 14463 ) ( 40635 * )
      NEW M5 ( 63372 14416 ) VIA56
      NEW M5 ( 46764 14416 ) VIA56
      NEW M4 ( 46764 14508 ) VIA45
      NEW M4 ( 63372 14316 ) VIA45
      NEW M3 ( 40635 14508 ) VIA34
      NEW M3 ( 63909 14316 ) VIA34
      NEW M2 ( 38907 14463 ) VIA23
      NEW M2 ( 38907 14391 ) VIA23
      NEW M2 ( 40635 14463 ) VIA23
      NEW M2 ( 63909 14391 ) VIA23
      NEW M1 ( 38907 14391 ) VIA12
      NEW M1 ( 38853 14463 ) VIA12
      NEW M1 ( 40635 14463 ) VIA12
      NEW M1 ( 63909 14391 ) VIA12 ;
    - eco_read_word_n ( spare_g002_nand2 Y ) ( spare_g001_nor2 A ) + USE SIGNAL
      + ROUTED M5 ( 59388 14268 ) ( * 14364 )
      NEW M4 ( 59388 14364 ) ( 62037 * )
      NEW M4 ( 58869 14268 ) ( 59388 * )
      NEW M3 ( 62037 14355 ) ( * 14364 )
      NEW M4 ( 59388 14364 ) VIA45
      NEW M4 ( 59388 14268 ) VIA45 ;
    - net1918 ( rebuffer1918 Y ) ( _091847_ B ) ( spare_g001_and2 B ) ( spare_g001_nand2 B ) + USE SIGNAL
      + ROUTED M4 ( 17793 25260 ) ( 57861 * )
      NEW M5 ( 31788 14508 ) ( * 25260 )
      NEW M4 ( 31788 14508 ) ( 38583 * )
      NEW M3 ( 17793 25245 ) ( * 25260 )
      NEW M3 ( 57861 25245 ) ( * 25260 )
      NEW M3 ( 38583 14499 ) ( * 14508 )
      NEW M4 ( 31788 25260 ) VIA45
      NEW M4 ( 31788 14508 ) VIA45
      NEW M3 ( 17793 25260 ) VIA34
      NEW M3 ( 57861 25260 ) VIA34
      NEW M3 ( 38583 14508 ) VIA34
      NEW M2 ( 17793 25245 ) VIA23
      NEW M2 ( 57861 25245 ) VIA23
      NEW M2 ( 38583 14499 ) VIA23
      NEW M1 ( 17793 25245 ) VIA12
      NEW M1 ( 57861 25245 ) VIA12
      NEW M1 ( 38583 14499 ) VIA12 ;
END NETS
END DESIGN
