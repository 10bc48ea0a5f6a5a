VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfc_channel ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
