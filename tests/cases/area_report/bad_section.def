VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 2 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 7680 11340 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 9600 11340 ) N ;
END COMPONENTS
NETS 2 ;
    - _01_ ( _10_ Y ) ( _11_ A ) + USE SIGNAL ;
    - _02_ ( _11_ Y ) ( _10_ A )
