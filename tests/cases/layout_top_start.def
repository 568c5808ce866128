# Written by tests/cases/layout_cases.py. Edit that script and run it again.
# the top, whose start is not bounded
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN readout_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 case_rows 540 1080 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_1 case_rows 540 2430 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_2 case_rows 540 3780 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_3 case_rows 540 5130 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_4 case_rows 540 6480 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_5 case_rows 540 7830 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_6 case_rows 540 9180 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_7 case_rows 540 10530 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_8 case_rows 540 11880 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_9 case_rows 540 13230 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_10 case_rows 540 14580 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_11 case_rows 540 15930 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_12 case_rows 540 17280 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_13 case_rows 540 18630 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_14 case_rows 540 19980 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_15 case_rows 540 21330 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_16 case_rows 540 22680 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_17 case_rows 540 24030 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_18 case_rows 540 25380 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_19 case_rows 540 26730 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_20 case_rows 540 28080 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_21 case_rows 540 29430 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_22 case_rows 540 30780 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_23 case_rows 540 32130 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_24 case_rows 540 33480 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_25 case_rows 540 34830 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_26 case_rows 540 36180 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_27 case_rows 540 37530 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_28 case_rows 540 38880 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_29 case_rows 540 40230 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_30 case_rows 540 41580 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_31 case_rows 540 42930 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_32 case_rows 540 44280 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_33 case_rows 540 45630 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_34 case_rows 540 46980 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_35 case_rows 540 48330 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_36 case_rows 540 49680 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_37 case_rows 540 51030 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_38 case_rows 540 52380 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_39 case_rows 540 53730 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_40 case_rows 540 55080 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_41 case_rows 540 56430 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_42 case_rows 540 57780 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_43 case_rows 540 59130 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_44 case_rows 540 60480 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_45 case_rows 540 61830 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_46 case_rows 540 63180 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_47 case_rows 540 64530 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_48 case_rows 540 65880 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_49 case_rows 540 67230 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_50 case_rows 540 68580 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_51 case_rows 540 69930 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_52 case_rows 540 71280 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_53 case_rows 540 72630 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_54 case_rows 540 73980 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_55 case_rows 540 75330 N DO 1831 BY 1 STEP 54 0 ;
ROW ROW_56 case_rows 540 76680 N DO 1831 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
    - u_bank0 bank_slice + FIXED ( 4000 6000 ) N ;
    - u_bank1 bank_slice + FIXED ( 28000 6000 ) N ;
    - u_bank2 bank_slice + FIXED ( 52000 6000 ) N ;
    - u_bank3 bank_slice + FIXED ( 76000 6000 ) N ;
    - u_formatter formatter + FIXED ( 28000 50000 ) N ;
    - u_reg_block.irq_status_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 70200 ) N ;
    - u_reg_block.irq_enable_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 8000 70200 ) N ;
    - u_mem_stage0.rdata_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - u_dma_stage.tvalid_q SDFHx1_ASAP7_75t_SL + PLACED ( 50000 75060 ) N ;
    - u_scan_stage.enable_buf BUFx2_ASAP7_75t_L + PLACED ( 97000 19980 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + PLACED ( 20000 77760 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + FIXED ( 11000 66000 ) N ;
    - spare_g0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 11000 66270 ) N ;
    - spare_g0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 12620 66270 ) N ;
    - spare_g0_flop2 SDFHx1_ASAP7_75t_L + FIXED ( 11000 66540 ) N ;
    - spare_g0_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 10460 66000 ) N ;
    - spare_g0_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 10460 66270 ) N ;
    - spare_g0_NAND2x1_1 NAND2x1_ASAP7_75t_L + FIXED ( 9920 66000 ) N ;
    - spare_g0_INVx1_1 INVx1_ASAP7_75t_L + FIXED ( 9920 66270 ) N ;
    - spare_g1_tie TIELOx1_ASAP7_75t_L + FIXED ( 50000 3000 ) N ;
    - spare_g1_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 50000 3270 ) N ;
    - spare_g1_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 51620 3270 ) N ;
    - spare_g1_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 49460 3000 ) N ;
    - spare_g1_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 49460 3270 ) N ;
    - spare_g2_tie TIELOx1_ASAP7_75t_L + FIXED ( 2500 20000 ) N ;
    - spare_g2_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 2500 20270 ) N ;
    - spare_g2_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 4120 20270 ) N ;
    - spare_g2_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 1960 20000 ) N ;
    - spare_g2_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 1960 20270 ) N ;
    - spare_g3_tie TIELOx1_ASAP7_75t_L + FIXED ( 97000 20000 ) N ;
    - spare_g3_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 97000 20270 ) N ;
    - spare_g3_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 98620 20270 ) N ;
    - spare_g3_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 96460 20000 ) N ;
    - spare_g3_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 96460 20270 ) N ;
    - spare_g4_tie TIELOx1_ASAP7_75t_L + FIXED ( 90000 66000 ) N ;
    - spare_g4_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 90000 66270 ) N ;
    - spare_g4_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 91620 66270 ) N ;
    - spare_g4_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 89460 66000 ) N ;
    - spare_g4_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 89460 66270 ) N ;
    - spare_g5_tie TIELOx1_ASAP7_75t_L + FIXED ( 50000 70000 ) N ;
    - spare_g5_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 50000 70270 ) N ;
    - spare_g5_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 51620 70270 ) N ;
    - spare_g5_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 49460 70000 ) N ;
    - spare_g5_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 49460 70270 ) N ;
    - spare_g6_tie TIELOx1_ASAP7_75t_L + FIXED ( 50000 30000 ) N ;
    - spare_g6_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 50000 30270 ) N ;
    - spare_g6_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 51620 30270 ) N ;
    - spare_g6_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 49460 30000 ) N ;
    - spare_g6_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 49460 30270 ) N ;
END COMPONENTS
PINS 17 ;
    - mem0_rdata[0] + NET mem0_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 42 ) N ;
    - mem1_arvalid + NET mem1_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35000 42 ) N ;
    - mem2_rvalid + NET mem2_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) N ;
    - mem3_araddr[0] + NET mem3_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85000 42 ) N ;
    - reg_awvalid + NET reg_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 79958 ) N ;
    - reg_irq + NET reg_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 79958 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 79958 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 79958 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24000 79958 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 79958 ) N ;
    - dma_tdata[0] + NET dma_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45000 79958 ) N ;
    - dma_tvalid + NET dma_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 79958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 22000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 50000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 50000 41350 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 99460 * )
      NEW M8 288 + SHAPE STRIPE ( 540 10000 ) ( 99460 * )
      NEW M9 288 + SHAPE STRIPE ( 540 40000 ) ( 99460 * )
      NEW M8 288 + SHAPE STRIPE ( 540 70000 ) ( 99460 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1215 ) ( 99460 * )
      NEW M8 288 + SHAPE STRIPE ( 540 11350 ) ( 99460 * )
      NEW M9 288 + SHAPE STRIPE ( 540 41350 ) ( 99460 * )
      NEW M8 288 + SHAPE STRIPE ( 540 71350 ) ( 99460 * ) ;
END SPECIALNETS
NETS 34 ;
    - spare_g0_lo ( spare_g0_tie L ) ( spare_g0_flop0 D ) ( spare_g0_flop1 D ) ( spare_g0_flop2 D ) ( spare_g0_NAND2x1_0 A ) ( spare_g0_NAND2x1_0 B ) ( spare_g0_INVx1_0 A ) ( spare_g0_NAND2x1_1 A ) ( spare_g0_NAND2x1_1 B ) ( spare_g0_INVx1_1 A ) + USE SIGNAL ;
    - spare_g1_lo ( spare_g1_tie L ) ( spare_g1_flop0 D ) ( spare_g1_flop1 D ) ( spare_g1_NAND2x1_0 A ) ( spare_g1_NAND2x1_0 B ) ( spare_g1_INVx1_0 A ) + USE SIGNAL ;
    - spare_g2_lo ( spare_g2_tie L ) ( spare_g2_flop0 D ) ( spare_g2_flop1 D ) ( spare_g2_NAND2x1_0 A ) ( spare_g2_NAND2x1_0 B ) ( spare_g2_INVx1_0 A ) + USE SIGNAL ;
    - spare_g3_lo ( spare_g3_tie L ) ( spare_g3_flop0 D ) ( spare_g3_flop1 D ) ( spare_g3_NAND2x1_0 A ) ( spare_g3_NAND2x1_0 B ) ( spare_g3_INVx1_0 A ) + USE SIGNAL ;
    - spare_g4_lo ( spare_g4_tie L ) ( spare_g4_flop0 D ) ( spare_g4_flop1 D ) ( spare_g4_NAND2x1_0 A ) ( spare_g4_NAND2x1_0 B ) ( spare_g4_INVx1_0 A ) + USE SIGNAL ;
    - spare_g5_lo ( spare_g5_tie L ) ( spare_g5_flop0 D ) ( spare_g5_flop1 D ) ( spare_g5_NAND2x1_0 A ) ( spare_g5_NAND2x1_0 B ) ( spare_g5_INVx1_0 A ) + USE SIGNAL ;
    - spare_g6_lo ( spare_g6_tie L ) ( spare_g6_flop0 D ) ( spare_g6_flop1 D ) ( spare_g6_NAND2x1_0 A ) ( spare_g6_NAND2x1_0 B ) ( spare_g6_INVx1_0 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_bank0 core_clk ) ( u_formatter core_clk ) ( u_reg_block.irq_status_q\[0\] CLK ) ( u_reg_block.irq_enable_q\[0\] CLK ) ( u_mem_stage0.rdata_q\[0\] CLK ) ( u_dma_stage.tvalid_q CLK ) ( spare_g0_flop0 CLK ) ( spare_g0_flop1 CLK ) ( spare_g0_flop2 CLK ) ( spare_g1_flop0 CLK ) ( spare_g1_flop1 CLK ) ( spare_g2_flop0 CLK ) ( spare_g2_flop1 CLK ) ( spare_g3_flop0 CLK ) ( spare_g3_flop1 CLK ) ( spare_g4_flop0 CLK ) ( spare_g4_flop1 CLK ) ( spare_g5_flop0 CLK ) ( spare_g5_flop1 CLK ) ( spare_g6_flop0 CLK ) ( spare_g6_flop1 CLK ) + USE CLOCK ;
    - scan_link_0 ( PIN scan_in[0] ) ( u_reg_block.irq_status_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_1 ( u_reg_block.irq_status_q\[0\] QN ) ( u_reg_block.irq_enable_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_2 ( u_reg_block.irq_enable_q\[0\] QN ) ( u_mem_stage0.rdata_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_3 ( u_mem_stage0.rdata_q\[0\] QN ) ( u_dma_stage.tvalid_q SI ) + USE SIGNAL ;
    - scan_link_4 ( u_dma_stage.tvalid_q QN ) ( spare_g0_flop0 SI ) + USE SIGNAL ;
    - scan_link_5 ( spare_g0_flop0 QN ) ( spare_g0_flop1 SI ) + USE SIGNAL ;
    - scan_link_6 ( spare_g0_flop1 QN ) ( spare_g0_flop2 SI ) + USE SIGNAL ;
    - scan_link_7 ( spare_g0_flop2 QN ) ( spare_g1_flop0 SI ) + USE SIGNAL ;
    - scan_link_8 ( spare_g1_flop0 QN ) ( spare_g1_flop1 SI ) + USE SIGNAL ;
    - scan_link_9 ( spare_g1_flop1 QN ) ( spare_g2_flop0 SI ) + USE SIGNAL ;
    - scan_link_10 ( spare_g2_flop0 QN ) ( spare_g2_flop1 SI ) + USE SIGNAL ;
    - scan_link_11 ( spare_g2_flop1 QN ) ( spare_g3_flop0 SI ) + USE SIGNAL ;
    - scan_link_12 ( spare_g3_flop0 QN ) ( spare_g3_flop1 SI ) + USE SIGNAL ;
    - scan_link_13 ( spare_g3_flop1 QN ) ( spare_g4_flop0 SI ) + USE SIGNAL ;
    - scan_link_14 ( spare_g4_flop0 QN ) ( spare_g4_flop1 SI ) + USE SIGNAL ;
    - scan_link_15 ( spare_g4_flop1 QN ) ( spare_g5_flop0 SI ) + USE SIGNAL ;
    - scan_link_16 ( spare_g5_flop0 QN ) ( spare_g5_flop1 SI ) + USE SIGNAL ;
    - scan_link_17 ( spare_g5_flop1 QN ) ( spare_g6_flop0 SI ) + USE SIGNAL ;
    - scan_link_18 ( spare_g6_flop0 QN ) ( spare_g6_flop1 SI ) + USE SIGNAL ;
    - scan_link_19 ( spare_g6_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en_buffered ( u_scan_stage.enable_buf Y ) ( u_reg_block.irq_status_q\[0\] SE ) ( u_reg_block.irq_enable_q\[0\] SE ) ( u_mem_stage0.rdata_q\[0\] SE ) ( u_dma_stage.tvalid_q SE ) ( spare_g0_flop0 SE ) ( spare_g0_flop1 SE ) ( spare_g0_flop2 SE ) ( spare_g1_flop0 SE ) ( spare_g1_flop1 SE ) ( spare_g2_flop0 SE ) ( spare_g2_flop1 SE ) ( spare_g3_flop0 SE ) ( spare_g3_flop1 SE ) ( spare_g4_flop0 SE ) ( spare_g4_flop1 SE ) ( spare_g5_flop0 SE ) ( spare_g5_flop1 SE ) ( spare_g6_flop0 SE ) ( spare_g6_flop1 SE ) + USE SIGNAL ;
    - mem0_rdata[0] ( PIN mem0_rdata[0] ) ( u_bank0 mem_rdata[0] ) + USE SIGNAL
      + ROUTED M5 ( 9000 42 ) ( * 6042 ) ;
    - ann_valid_1 ( u_bank1 ann_valid ) ( u_formatter ann_valid[1] ) + USE SIGNAL
      + ROUTED M5 ( 38000 45958 ) ( * 50042 ) ;
    - scan_en ( PIN scan_en ) ( u_scan_stage.enable_buf A ) + USE SIGNAL
      + ROUTED M4 ( 42 20000 ) ( 2000 * ) VIA45
      NEW M5 ( 2000 20000 ) VIA56
      NEW M6 ( 2000 20000 ) VIA67
      NEW M7 ( 2000 20000 ) ( 98000 * ) VIA67
      NEW M6 ( 98000 20000 ) VIA56
      NEW M5 ( 98000 20000 ) VIA45
      NEW M4 ( 98000 20000 ) VIA34
      NEW M3 ( 98000 20000 ) VIA23
      NEW M2 ( 98000 20000 ) VIA12 ;
    - dma_tvalid ( u_dma_stage.tvalid_q QN ) ( PIN dma_tvalid ) + USE SIGNAL
      + ROUTED M2 ( 50500 75200 ) ( 50800 * ) VIA23
      NEW M3 ( 50800 75200 ) ( * 79958 ) VIA34
      NEW M4 ( 50800 79958 ) ( 50000 * ) VIA45
      NEW M5 ( 50000 79958 ) ( * 79900 ) ;
END NETS
END DESIGN
