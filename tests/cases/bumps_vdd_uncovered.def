VERSION 5.8 ;
DESIGN bumps_vdd_uncovered ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 40000 1000 ) ( 40000 99000 )
      NEW M9 2000 + SHAPE STRIPE ( 80000 1000 ) ( 80000 99000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 99000 )
      NEW M9 2000 + SHAPE STRIPE ( 70000 1000 ) ( 70000 99000 ) ;
END SPECIALNETS
END DESIGN
