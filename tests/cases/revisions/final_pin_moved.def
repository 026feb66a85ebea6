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
VIAS 1 ;
    - via4_1600x1600 + VIARULE M4M5_PR + CUTSIZE 800 800 + LAYERS met4 via4 met5
      + CUTSPACING 800 800 + ENCLOSURE 400 400 400 400 ;
END VIAS
COMPONENTS 16 ;
    - PHY_EDGE_ROW_1_Left_1 sky130_fd_sc_hd__decap_3 + FIXED ( 2760 16320 ) FS ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 5520 16320 ) FS ;
    - u_peq.u_peq_cells1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 626520 21500 ) FE ;
    - u_peq.u_peq_cells0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 90160 21500 ) FE ;
    - u_bsd.u_bsd_delay.u_macro sky130_sram_2kbyte_1rw1r_32x512_8
      + FIXED ( 90160 1201400 ) W
      + HALO 5200 5200 5200 5200 ;
    - u_core_reset.stages\[0\]$_DFF_PN0_ sky130_fd_sc_hd__dfrtp_2 + PLACED ( 41400 155040 ) FS ;
    - u_ldpc.u_ldpc_llr0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 626520 1201400 ) W ;
    - u_ldpc.u_ldpc_llr1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 1201400 ) W ;
    - u_ldpc.u_ldpc_llr2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1859320 1201400 ) W ;
    - u_ldpc.u_ldpc_llr3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1242920 21500 ) FE ;
    - u_ldpc.u_ldpc_llr4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1859320 21500 ) FE ;
    - u_ldpc.u_core.u_records.u_ldpc_cn0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2410400 1201400 ) W ;
    - u_ldpc.u_core.u_records.u_ldpc_cn1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2410400 21500 ) FE ;
    - u_ldpc.u_ap.parity_word\[3\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1402580 902880 ) N ;
    - u_reg.threshold\[1\]$_DFFE_PP_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2301060 1853280 ) N ;
    - u_sig._0407_ sky130_fd_sc_hd__nand2_2 + PLACED ( 538660 708560 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 138380 ) N ;
    - axil_clk + NET axil_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 139740 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 512380 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1340620 ) N ;
    - tim_valid + NET tim_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1337900 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 575230 242 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1665430 1904757 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2325070 1904757 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1425770 -921740 ) ( 1425770 -920000 )
        + LAYER met5 ( -1425770 -1600 ) ( 1425770 1600 )
        + FIXED ( 1428530 948000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 2760 948000 ) ( 2854740 948000 )
      NEW met4 1600 + SHAPE STRIPE ( 1402580 16320 ) ( 1402580 1887680 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_core_reset.stages\[0\]$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED met3 ( 400 138380 ) ( 41400 * )
      NEW met2 ( 41400 138380 ) ( * 155040 ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset.stages\[0\]$_DFF_PN0_ RESET_B ) + USE SIGNAL
      + ROUTED met3 ( 400 512380 ) ( 41400 * )
      NEW met2 ( 41400 512380 ) ( * 155040 ) ;
    - u_ldpc.parity_load ( u_ldpc.u_ap.parity_word\[3\]$_DFFE_PP_ DE ) + USE SIGNAL ;
END NETS
END DESIGN
