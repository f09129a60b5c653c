VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tx_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 365580 182790 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
