VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN takin_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2857500 1905000 ) ;
ROW ROW_1_1 unithd 2760 16320 FS DO 6205 BY 1 STEP 460 0 ;
ROW ROW_2_1 unithd 2760 19040 N DO 6205 BY 1 STEP 460 0 ;
TRACKS X 230 DO 6212 STEP 460 LAYER li1 ;
GCELLGRID X 0 DO 414 STEP 6900 ;
REGIONS 1 ;
    - reset ( 2760 150000 ) ( 76160 570000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 14 ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 2760 16320 ) FS ;
    - u_bsd.u_bsd_delay.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 90160 1201400 ) W ;
    - u_core_reset.stages\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_1 + PLACED ( 40480 152320 ) N ;
    - u_ldpc.u_core.u_records.u_ldpc_cn0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2410400 1201400 ) W ;
    - u_ldpc.u_core.u_records.u_ldpc_cn1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2410400 21500 ) FE ;
    - u_ldpc.u_ldpc_llr0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 626520 1201400 ) W ;
    - u_ldpc.u_ldpc_llr1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 1201400 ) W ;
    - u_ldpc.u_ldpc_llr2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1859320 1201400 ) W ;
    - u_ldpc.u_ldpc_llr3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 21500 ) FE ;
    - u_ldpc.u_ldpc_llr4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1859320 21500 ) FE ;
    - u_peq.u_peq_cells0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 90160 21500 ) FE ;
    - u_peq.u_peq_cells1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 626520 21500 ) FE ;
    - u_reg.threshold\[1\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2300140 1850560 ) FS ;
    - u_sig._0412_ sky130_fd_sc_hd__nand2_1 + PLACED ( 540500 711280 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1425770 -1600 ) ( 1425770 1600 )
        + LAYER met5 ( -1425770 -921740 ) ( 1425770 -920000 )
        + FIXED ( 1428530 948000 ) N ;
    - axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 139740 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 138380 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 575230 242 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2325070 1904757 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 512380 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1665430 1904757 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1302540 ) N ;
    - tim_valid + NET tim_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1337900 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 2760 948000 ) ( 2854740 948000 )
      NEW met4 1600 + SHAPE STRIPE ( 1402580 16320 ) ( 1402580 1887680 ) ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_core_reset.stages\[0\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED met3 ( 400 138380 ) ( 40480 * )
      NEW met2 ( 40480 138380 ) ( * 152320 ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset.stages\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL
      + ROUTED met3 ( 400 512380 ) ( 40480 * )
      NEW met2 ( 40480 512380 ) ( * 152320 ) ;
END NETS
END DESIGN
