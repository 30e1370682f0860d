VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2465280 1769040 ) ;
COMPONENTS 10 ;
    - u_buffer.u_sram0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1566360 ) N ;
    - u_buffer.u_sram1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1303200 ) N ;
    - u_buffer.u_sram2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1111860 ) N ;
    - u_buffer.u_sram3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 848700 ) FS ;
    - u_buffer.u_sram4.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1670720 1566360 ) N ;
    - u_buffer.u_sram5.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1670720 1303200 ) FS ;
    - u_buffer.u_sram6.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1670720 1111860 ) N ;
    - u_buffer.u_sram7.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1670720 848700 ) FS ;
    - u_window.tap_0 sg13g2_inv_1 + PLACED ( 110080 1562580 ) N ;
    - u_buffer.u_segments.stored_0 sg13g2_dlhrq_1 + PLACED ( 1200000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 0 500000 ) E ;
    - chp_valid[0] + NET chp_valid[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 1500000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 0 ) ( 100 520 ) + PLACED ( 300000 1769040 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -2000 0 ) ( 2000 4000 ) + FIXED ( 30000 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ;
END NETS
END DESIGN
