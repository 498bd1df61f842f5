# Square die with one buffer, off both outline targets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 960000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- lone_buffer sg13g2_buf_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
