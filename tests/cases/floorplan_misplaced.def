VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 1800000 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 3700 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1780200 FS DO 3700 BY 1 STEP 480 0 ;

COMPONENTS 14 ;
- u_bank0.u_data_way0_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 130080 1300000 ) N ;
- u_bank0.u_data_way1_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 130080 1096220 ) N ;
- u_bank0.u_tag.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 318240 967440 ) N ;
- u_bank0.u_ecc_way0.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 677760 763660 ) FS ;
- u_bank0.u_ecc_way1.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 430560 763660 ) FS ;
- u_bank0.u_data_way0_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 130080 634880 ) N ;
- u_bank0.u_data_way1_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 130080 431100 ) FS ;
- u_bank1.u_data_way0_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000320 1300000 ) N ;
- u_bank1.u_data_way1_low.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000320 1096220 ) FS ;
- u_bank1.u_tag.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000320 967440 ) N ;
- u_bank1.u_ecc_way0.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1000320 763660 ) FS ;
- u_bank1.u_ecc_way1.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1247520 763660 ) FS ;
- u_bank1.u_data_way0_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000320 634880 ) N ;
- u_bank1.u_data_way1_high.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000320 431100 ) FS ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 900000 1799500 ) N ;
- ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 400320 500 ) N ;
- fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 600480 1799500 ) N ;
- mbist_en + NET mbist_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 900060 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ;
- ld0_valid ( PIN ld0_valid ) ;
- fill_valid ( PIN fill_valid ) ;
- mbist_en ( PIN mbist_en ) ;
END NETS

END DESIGN
