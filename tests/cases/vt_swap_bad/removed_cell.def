VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gnf_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 229500 114750 ) ;
ROW ROW_237_1_w asap7sc7p5t 2160 65070 FS DO 3030 BY 1 STEP 54 0 ;
ROW ROW_238_1_w asap7sc7p5t 2160 65340 N DO 3030 BY 1 STEP 54 0 ;
ROW ROW_239_1_w asap7sc7p5t 2160 65610 FS DO 3030 BY 1 STEP 54 0 ;
ROW ROW_240_1_w asap7sc7p5t 2160 65880 N DO 3030 BY 1 STEP 54 0 ;
TRACKS X 116 DO 2868 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1433 STEP 80 LAYER Pad ;
TRACKS X 116 DO 2868 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1433 STEP 80 LAYER M9 ;
TRACKS X 116 DO 2868 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1433 STEP 80 LAYER M8 ;
TRACKS X 16 DO 3586 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1793 STEP 64 LAYER M7 ;
TRACKS X 60 DO 4780 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1793 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4781 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2391 STEP 48 LAYER M5 ;
TRACKS X 45 DO 6374 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2391 STEP 48 LAYER M4 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3188 STEP 36 LAYER M3 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 425 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 424 STEP 270 LAYER M2 ;
TRACKS X 9 DO 6375 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3188 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 402 STEP 570 ;
GCELLGRID Y 0 DO 201 STEP 570 ;
VIAS 4 ;
    - via1_2_163620_18_1_4545_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4545  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18
      + LAYER M3 WIDTH 18
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
      + LAYER Pad WIDTH 40
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - FILLER_237_2642 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 144828 65070 ) FS ;
    - PHY_EDGE_ROW_237_1_w_Right_830 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 165672 65070 ) S ;
    - _089518_ OA21x2_ASAP7_75t_L + PLACED ( 144342 65340 ) N ;
    - _089519_ INVx1_ASAP7_75t_R + PLACED ( 145044 65070 ) FS ;
    - _089521_ NAND2x1_ASAP7_75t_R + PLACED ( 144828 65880 ) N ;
    - _089522_ XNOR2x2_ASAP7_75t_R + PLACED ( 145260 65610 ) FS ;
    - _089619_ OA21x2_ASAP7_75t_L + PLACED ( 144720 65340 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 222160 114730 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 220160 114730 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 146560 0 ) ( 146560 114750 )
      NEW M5 120 + SHAPE STRIPE ( 143052 1327 ) ( 143052 113693 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 66150 ) ( 165780 66150 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 65610 ) ( 165780 65610 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 65070 ) ( 165780 65070 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 66150 ) ( 165780 66150 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 65610 ) ( 165780 65610 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 65070 ) ( 165780 65070 )
      NEW M4 0 + SHAPE STRIPE ( 143052 66150 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 143052 66150 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 143052 66150 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 143052 65610 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 143052 65610 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 143052 65610 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 143052 65070 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 143052 65070 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 143052 65070 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 83970 66150 ) via1_2_163620_18_1_4545_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 83970 65610 ) via1_2_163620_18_1_4545_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 83970 65070 ) via1_2_163620_18_1_4545_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 144560 0 ) ( 144560 114750 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 65880 ) ( 165780 65880 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 65340 ) ( 165780 65340 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 65880 ) ( 165780 65880 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 65340 ) ( 165780 65340 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 83970 65880 ) via1_2_163620_18_1_4545_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 83970 65340 ) via1_2_163620_18_1_4545_36_36 ;
END SPECIALNETS
NETS 4 ;
    - _034050_ ( _089619_ A2 ) ( _089519_ A ) ( _089518_ Y ) + USE SIGNAL
      + ROUTED M3 ( 144657 65457 ) ( * 65529 )
      NEW M2 ( 144657 65457 ) ( 144693 * )
      NEW M2 ( 144855 65529 ) ( 145089 * )
      NEW M3 ( 145089 65115 ) ( * 65529 )
      NEW M2 ( 144657 65529 ) ( 144855 * )
      NEW M2 ( 144657 65529 ) VIA23
      NEW M2 ( 144657 65457 ) VIA23
      NEW M1 ( 144693 65457 ) VIA12
      NEW M1 ( 144855 65529 ) VIA12
      NEW M2 ( 145089 65529 ) VIA23
      NEW M1 ( 145089 65115 ) VIA12
      NEW M2 ( 145089 65115 ) VIA23
      NEW M2 ( 145089 65115 ) RECT ( -23 -9 0 9 )  ;
    - _034051_ ( _089521_ A ) ( _089519_ Y ) + USE SIGNAL
      + ROUTED M2 ( 144909 65259 ) ( 145179 * )
      NEW M3 ( 144909 65259 ) ( * 65961 )
      NEW M2 ( 144855 65961 ) ( 144909 * )
      NEW M1 ( 145179 65259 ) VIA12
      NEW M2 ( 144909 65259 ) VIA23
      NEW M2 ( 144909 65961 ) VIA23
      NEW M1 ( 144855 65961 ) VIA12 ;
    - _034052_ ( _089619_ B ) ( _089521_ B ) + USE SIGNAL
      + ROUTED M2 ( 144945 65493 ) ( 145053 * )
      NEW M3 ( 145053 65493 ) ( * 65997 )
      NEW M2 ( 145053 65997 ) ( 145071 * )
      NEW M3 ( 144873 65115 ) ( * 65493 )
      NEW M2 ( 144873 65493 ) ( 144945 * )
      NEW M2 ( 144765 65115 ) ( 144873 * )
      NEW M1 ( 144765 65115 ) VIA12
      NEW M1 ( 144945 65493 ) VIA12
      NEW M2 ( 145053 65493 ) VIA23
      NEW M2 ( 145053 65997 ) VIA23
      NEW M1 ( 145071 65997 ) VIA12
      NEW M2 ( 144873 65115 ) VIA23
      NEW M2 ( 144873 65493 ) VIA23 ;
    - _034053_ ( _089522_ B ) ( _089521_ Y ) + USE SIGNAL
      + ROUTED M3 ( 145629 65691 ) ( * 66069 )
      NEW M2 ( 145125 66069 ) ( 145629 * )
      NEW M1 ( 145629 65691 ) VIA12
      NEW M2 ( 145629 65691 ) VIA23
      NEW M2 ( 145629 66069 ) VIA23
      NEW M1 ( 145125 66069 ) VIA12
      NEW M2 ( 145629 65691 ) RECT ( -23 -9 0 9 )  ;
END NETS
END DESIGN
