# trunk spacing check, passing case: the data wire two M4 tracks from the trunk, the strap 0.072 um off on M5
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NONDEFAULTRULES 1 ;
    - CLK_TRUNK_2S
      + LAYER M1 WIDTH 18
      + LAYER M2 WIDTH 18
      + LAYER M3 WIDTH 18
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40
      + LAYER M9 WIDTH 40
    ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3648 0 ) ( * 4000 ) ;
END SPECIALNETS
NETS 2 ;
    - clktrunk_source_net + USE CLOCK + NONDEFAULTRULE CLK_TRUNK_2S
      + ROUTED M4 ( 480 1011 ) ( 3504 * )
      NEW M4 ( 3504 1011 ) VIA45
      NEW M5 ( 3504 1011 ) ( * 3000 ) ;
    - data + USE SIGNAL
      + ROUTED M4 ( 480 1107 ) ( 3000 * ) ;
END NETS
END DESIGN
