VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 2 ;
    - _10_ sg13g2_nand2_1 + PLACED ( 7680 11340 ) N ;
    - _14_ sg13g2_nand3_1 + PLACED ( 9600 11340 ) N ;
END COMPONENTS
NETS 1 ;
    - _01_ ( _10_ Y ) ( _14_ A ) + USE SIGNAL ;
END NETS
END DESIGN
