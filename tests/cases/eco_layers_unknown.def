VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_layers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_m6_m7 + VIARULE M6M7 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 45 45 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 0 + SHAPE STRIPE ( 2000 500 ) via_m6_m7
      NEW M7 32 + SHAPE STRIPE ( 2000 400 ) ( 2000 9600 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - keep ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * ) VIA23
      NEW M3 ( 3000 1000 ) ( * 4000 ) ;
    - moved ( c Y ) ( d A ) ( g A ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 6000 * ) VIA23
      NEW M2 SLANTED ( 5000 5000 ) RECT ( -23 -9 0 9 )
      NEW M3 STYLE 1 ( 6000 5000 ) MASK 2 ( * 5500 ) VIRTUAL ( 6100 5500 ) ( * 5800 )
      NEW M3 TAPERRULE wide_rule ( 6000 5800 ) ( 6500 * ) VIA34 FN
      NEW M4 ( 6500 5800 ) ( * 6200 ) ;
    - added ( h Y ) ( i A ) + USE SIGNAL
      + ROUTED M5 ( 8000 2000 ) ( * 3000 ) VIA56
      NEW M6 ( 8000 3000 ) ( 8500 * ) ;
END NETS
END DESIGN
