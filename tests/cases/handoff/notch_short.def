# Bad input of the corner check: release 1.3's die outline, whose notch is 77.76 um high
# (44.4% of the height), the die only. Written for the check, not by a tool.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxsec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 174960 ) ( 157464 174960 ) ( 157464 97200 ) ( 262440 97200 ) ( 262440 0 ) ;
END DESIGN
