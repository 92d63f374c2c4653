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
NETS 3 ;
    - _038755_ ( _092624_ Y ) ( spare_g003_and2 A ) + USE SIGNAL
      + ROUTED M4 ( 76221 14556 ) ( 77193 * )
      NEW M4 ( 69453 14460 ) ( 73125 * )
      NEW M4 ( 73125 14364 ) ( 76221 * )
      NEW M3 ( 77193 14499 ) ( * 14556 )
      NEW M3 ( 76221 14364 ) ( * 14556 )
      NEW M3 ( 73125 14364 ) ( * 14460 )
      NEW M3 ( 69453 14460 ) ( * 18405 )
      NEW M2 ( 68607 18405 ) ( 69453 * )
      NEW M2 ( 77193 14499 ) ( 78381 * )
      NEW M3 ( 77193 14556 ) VIA34
      NEW M3 ( 76221 14556 ) VIA34
      NEW M3 ( 73125 14460 ) VIA34
      NEW M3 ( 69453 14460 ) VIA34
      NEW M3 ( 76221 14364 ) VIA34
      NEW M3 ( 73125 14364 ) VIA34
      NEW M2 ( 69453 18405 ) VIA23
      NEW M2 ( 77193 14499 ) VIA23
      NEW M1 ( 68607 18405 ) VIA12
      NEW M1 ( 78381 14499 ) VIA12 ;
    - eco_id_bit2_n ( spare_g003_and2 Y ) ( _092625_ A ) + USE SIGNAL
      + ROUTED M4 ( 64665 18876 ) ( 68697 * )
      NEW M4 ( 68697 18780 ) ( 74817 * )
      NEW M4 ( 74817 18636 ) ( 77589 * )
      NEW M4 ( 77589 16236 ) ( 78381 * )
      NEW M3 ( 78381 14355 ) ( * 16236 )
      NEW M3 ( 77589 16236 ) ( * 18636 )
      NEW M3 ( 74817 18636 ) ( * 18780 )
      NEW M3 ( 68697 18780 ) ( * 18876 )
      NEW M3 ( 64665 18747 ) ( * 18876 )
      NEW M2 ( 62883 18747 ) ( 64665 * )
      NEW M2 ( 78381 14355 ) ( 78462 * )
      NEW M3 ( 68697 18876 ) VIA34
      NEW M3 ( 64665 18876 ) VIA34
      NEW M3 ( 74817 18780 ) VIA34
      NEW M3 ( 68697 18780 ) VIA34
      NEW M3 ( 77589 18636 ) VIA34
      NEW M3 ( 74817 18636 ) VIA34
      NEW M3 ( 78381 16236 ) VIA34
      NEW M3 ( 77589 16236 ) VIA34
      NEW M2 ( 64665 18747 ) VIA23
      NEW M2 ( 78381 14355 ) VIA23
      NEW M1 ( 62883 18747 ) VIA12
      NEW M1 ( 78462 14355 ) VIA12 ;
    - net1918 ( spare_g001_and2 B ) ( spare_g001_nand2 B ) + USE SIGNAL
      + ROUTED M3 ( 38457 14463 ) ( * 14499 )
      NEW M2 ( 38457 14499 ) ( 38583 * )
      NEW M2 ( 38151 14463 ) ( 38457 * )
      NEW M2 ( 38457 14499 ) VIA23
      NEW M2 ( 38457 14463 ) VIA23
      NEW M1 ( 38583 14499 ) VIA12
      NEW M1 ( 38151 14463 ) VIA12 ;
END NETS
END DESIGN
