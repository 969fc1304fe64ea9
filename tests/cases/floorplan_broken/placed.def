VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6477 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6477 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_core.u_cal0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 160080 560000 ) FS ;
    - u_core.u_cal1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 903440 560000 ) FS ;
    - u_core.u_lag0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1646800 560000 ) E ;
    - u_core.u_lag1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1646800 32760 ) FS ;
    - u_core.u_act0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 114540 32760 ) FS ;
    - u_core.u_act1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 857900 32760 ) FS ;
    - u_core.u_dly0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1691420 32760 ) FS ;
    - u_core.u_dly1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2434780 32760 ) FS ;
    - u_frame.r0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 10880 ) N ;
    - u_frame.r1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 40480 10880 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1500000 0 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1501000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1502000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1503000 0 ) N ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 500000 1000000 ) N ;
    - pix_out_valid + NET pix_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -140 -140 ) ( 140 140 ) + PLACED ( 3000000 500000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_frame.r0 CLK ) + USE SIGNAL ;
    - aclk ( PIN aclk ) ( u_frame.r1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_frame.r0 SCD ) + USE SIGNAL ;
    - link ( u_frame.r0 Q ) ( u_frame.r1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_frame.r1 Q ) ( u_frame.r0 D ) + USE SIGNAL ;
    - pix_in_valid ( PIN pix_in_valid ) ( u_frame.r1 D ) + USE SIGNAL ;
    - pix_out_valid ( PIN pix_out_valid ) ( u_core.u_lag1.u_macro dout1[0] ) + USE SIGNAL ;
END NETS
END DESIGN
