VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 2 ;
    - clock_trunk
      + LAYER met1 WIDTH 140 SPACING 140
      + LAYER met2 WIDTH 140 SPACING 140
      + LAYER met3 WIDTH 600 SPACING 600
      + LAYER met4 WIDTH 600 SPACING 600 ;
    - clock_narrow
      + LAYER met3 WIDTH 300 SPACING 600
      + LAYER met4 WIDTH 300 SPACING 600 ;
END NONDEFAULTRULES
VIAS 1 ;
    - via3_4_730_330_1_2_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200 + LAYERS met2 via2 met3
      + CUTSPACING 200 200 + ENCLOSURE 40 85 65 65 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 10 ;
    - clkbuf_0_clk sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 100000 ) N ;
    - clkbuf_1_0_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 50000 100000 ) N ;
    - clkbuf_1_1_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 150000 100000 ) N ;
    - gate0 sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 50000 60000 ) N ;
    - reg0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40000 100000 ) N ;
    - reg1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 160000 100000 ) N ;
    - reg2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 50000 40000 ) N ;
    - clkbuf_0_aclk sky130_fd_sc_hd__clkbuf_16 + PLACED ( 100000 20000 ) N ;
    - areg0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120000 20000 ) N ;
    - sram0 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 50400 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 100000 0 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 90000 0 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met3 ( 100000 0 ) ( * 50000 ) M3M4_PR
      NEW met4 ( 100000 50000 ) ( * 100200 ) M3M4_PR
      NEW met3 ( 100000 100200 ) M2M3_PR
      NEW met2 ( 100000 100200 ) M1M2_PR
      NEW met1 ( 100000 100200 ) ( 100400 * ) L1M1_PR_MR ;
    - clk_1 ( clkbuf_0_clk X ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met2 ( 50000 100200 ) ( 101200 * )
      NEW met3 ( 101200 100200 ) ( 150000 * ) M2M3_PR
      NEW met2 ( 150000 100200 ) M1M2_PR ;
    - clk_gate ( clkbuf_1_0_clk X ) ( gate0 CLK ) ( reg0 CLK ) + USE CLOCK
      + ROUTED met3 ( 50000 100200 ) ( * 60000 ) M2M3_PR
      NEW met3 ( 50000 100200 ) ( 40000 * ) M2M3_PR ;
    - clk_right ( clkbuf_1_1_clk X ) ( reg1 CLK ) + USE CLOCK
      + ROUTED met1 ( 150000 100200 ) ( 160000 * ) ;
    - gclk0 ( gate0 GCLK ) ( reg2 CLK ) + USE CLOCK
      + ROUTED met1 ( 50000 60000 ) ( * 40000 ) ;
    - aclk ( PIN aclk ) ( clkbuf_0_aclk A ) + USE CLOCK + NONDEFAULTRULE clock_narrow
      + ROUTED met3 ( 90000 0 ) ( * 10000 ) M3M4_PR
      NEW met4 ( 90000 10000 ) M4M5_PR
      NEW met5 ( 90000 10000 ) ( 95000 * ) M4M5_PR
      NEW met4 ( 95000 10000 ) ( * 20000 ) M3M4_PR ;
    - aclk_leaf ( clkbuf_0_aclk X ) ( areg0 CLK ) + USE CLOCK
      + ROUTED met1 ( 100000 20000 ) ( 120000 * ) ;
    - data0 ( reg1 D ) ( reg2 Q )
      + ROUTED met3 ( 110000 101100 ) ( 140000 * ) ;
    - data1 ( areg0 Q ) ( reg2 D )
      + ROUTED met2 ( 95000 5000 ) ( 90715 * ) via3_4_730_330_1_2_400_400 ;
    - sram_csb ( reg0 Q ) ( sram0 csb0 ) ;
END NETS
END DESIGN
