VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7680 1071 ) ( 7680 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 18480 1071 ) ( 18480 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 29280 1071 ) ( 29280 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 40080 1071 ) ( 40080 58000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5080 1071 ) ( 5080 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 15880 1071 ) ( 15880 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 26680 1071 ) ( 26680 58000 )
      NEW M9 1600 + SHAPE STRIPE ( 37480 1071 ) ( 37480 58000 ) ;
END SPECIALNETS
END DESIGN
