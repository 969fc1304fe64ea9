VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 1000000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6477 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6477 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_core.u_cal0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_cal1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_lag0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_lag1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_act0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_act1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_dly0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_core.u_dly1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 ;
    - u_frame.r0 sky130_fd_sc_hd__sdfrtp_1 ;
    - u_frame.r1 sky130_fd_sc_hd__sdfrtp_1 ;
END COMPONENTS
END DESIGN
