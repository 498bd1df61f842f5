VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

PINS 10 ;
- ld0_addr[0] + NET ld0_addr[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20000 99500 ) N ;
- ld0_addr[1] + NET ld0_addr[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 40000 99500 ) N ;
- ld0_addr[10] + NET ld0_addr[10] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 99500 ) N ;
- ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 50000 99500 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 100000 99500 ) N ;
- fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 20000 500 ) N ;
- fill_ready + NET fill_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 99500 ) N ;
- mbist_en + NET mbist_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 80000 ) N ;
- mbist_ready + NET mbist_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 70000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 60000 ) N ;
END PINS

NETS 10 ;
- ld0_addr[0] ( PIN ld0_addr[0] ) ;
- ld0_addr[1] ( PIN ld0_addr[1] ) ;
- ld0_addr[10] ( PIN ld0_addr[10] ) ;
- ld0_valid ( PIN ld0_valid ) ;
- clk ( PIN clk ) ;
- fill_valid ( PIN fill_valid ) ;
- fill_ready ( PIN fill_ready ) ;
- mbist_en ( PIN mbist_en ) ;
- mbist_ready ( PIN mbist_ready ) ;
- test_mode ( PIN test_mode ) ;
END NETS

END DESIGN
