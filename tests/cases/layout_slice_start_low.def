# Written by tests/cases/layout_cases.py. Edit that script and run it again.
# 9% of the core at the start
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bank_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 case_rows 540 1080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 case_rows 540 2430 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_2 case_rows 540 3780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_3 case_rows 540 5130 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_4 case_rows 540 6480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_5 case_rows 540 7830 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_6 case_rows 540 9180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_7 case_rows 540 10530 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_8 case_rows 540 11880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_9 case_rows 540 13230 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_10 case_rows 540 14580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_11 case_rows 540 15930 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_12 case_rows 540 17280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_13 case_rows 540 18630 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_14 case_rows 540 19980 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_15 case_rows 540 21330 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_16 case_rows 540 22680 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_17 case_rows 540 24030 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_18 case_rows 540 25380 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_19 case_rows 540 26730 N DO 720 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - u_ram ram_case + FIXED ( 1080 10800 ) N ;
    - u_read_scheduler.grant_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 28000 8100 ) N ;
    - u_read_scheduler.grant_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 29400 8100 ) N ;
    - u_read_scheduler.grant_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 30800 8100 ) N ;
    - u_read_scheduler.grant_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 32200 8100 ) N ;
    - u_desc_fetch.count_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 4050 ) N ;
    - u_logic_0 INVx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 8500 1350 ) N ;
    - u_logic_2 BUFx2_ASAP7_75t_R + PLACED ( 11000 1620 ) N ;
    - u_logic_3 INVx1_ASAP7_75t_L + PLACED ( 13500 1890 ) N ;
    - u_logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
    - u_logic_5 BUFx2_ASAP7_75t_R + PLACED ( 18500 1080 ) N ;
    - u_logic_6 INVx1_ASAP7_75t_L + PLACED ( 21000 1350 ) N ;
    - u_logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 23500 1620 ) N ;
    - u_logic_8 BUFx2_ASAP7_75t_R + PLACED ( 26000 1890 ) N ;
    - u_logic_9 INVx1_ASAP7_75t_R + PLACED ( 28500 2160 ) N ;
    - u_logic_10 NAND2x1_ASAP7_75t_SL + PLACED ( 31000 1080 ) N ;
    - u_logic_11 BUFx2_ASAP7_75t_SL + PLACED ( 33500 1350 ) N ;
    - u_bulk_0 WIDEx1_ASAP7_75t_R + PLACED ( 1080 23000 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + PLACED ( 20000 28080 ) N ;
    - u_clock_gate_stub NAND2x1_ASAP7_75t_L + PLACED ( 22000 28080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 38000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 1620 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 38000 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 540 2160 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 38000 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 540 2700 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 38000 1890 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 36000 1080 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + FIXED ( 31000 11000 ) N ;
    - spare_g0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 31000 11270 ) N ;
    - spare_g0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 32620 11270 ) N ;
    - spare_g0_flop2 SDFHx1_ASAP7_75t_L + FIXED ( 31000 11540 ) N ;
    - spare_g0_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 30460 11000 ) N ;
    - spare_g0_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 30460 11270 ) N ;
    - spare_g0_NAND2x1_1 NAND2x1_ASAP7_75t_L + FIXED ( 29920 11000 ) N ;
    - spare_g0_INVx1_1 INVx1_ASAP7_75t_L + FIXED ( 29920 11270 ) N ;
    - spare_g1_tie TIELOx1_ASAP7_75t_L + FIXED ( 14000 24000 ) N ;
    - spare_g1_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 14000 24270 ) N ;
    - spare_g1_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 15620 24270 ) N ;
    - spare_g1_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 13460 24000 ) N ;
    - spare_g1_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 13460 24270 ) N ;
END COMPONENTS
PINS 12 ;
    - mem_rdata[0] + NET mem_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - mem_rvalid + NET mem_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7000 42 ) N ;
    - mem_arvalid + NET mem_arvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 29958 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 29958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24000 29958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 29958 ) N ;
    - ann_valid + NET ann_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28000 29958 ) N ;
    - line_credit + NET line_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 29958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34000 29958 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 20000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 20000 16350 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 39460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 5000 ) ( 39460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 20000 ) ( 39460 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1215 ) ( 39460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 6350 ) ( 39460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 21350 ) ( 39460 * ) ;
END SPECIALNETS
NETS 18 ;
    - spare_g0_lo ( spare_g0_tie L ) ( spare_g0_flop0 D ) ( spare_g0_flop1 D ) ( spare_g0_flop2 D ) ( spare_g0_NAND2x1_0 A ) ( spare_g0_NAND2x1_0 B ) ( spare_g0_INVx1_0 A ) ( spare_g0_NAND2x1_1 A ) ( spare_g0_NAND2x1_1 B ) ( spare_g0_INVx1_1 A ) + USE SIGNAL ;
    - spare_g1_lo ( spare_g1_tie L ) ( spare_g1_flop0 D ) ( spare_g1_flop1 D ) ( spare_g1_NAND2x1_0 A ) ( spare_g1_NAND2x1_0 B ) ( spare_g1_INVx1_0 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M5 ( 20000 29958 ) ( * 28400 ) VIA45
      NEW M4 ( 20000 28400 ) ( 20100 * ) VIA34
      NEW M3 ( 20100 28400 ) ( * 28215 ) VIA23
      NEW M2 ( 20100 28215 ) ( 20150 * ) VIA12 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_read_scheduler.grant_q\[0\] CLK ) ( u_read_scheduler.grant_q\[1\] CLK ) ( u_read_scheduler.grant_q\[2\] CLK ) ( u_read_scheduler.grant_q\[3\] CLK ) ( u_desc_fetch.count_q\[0\] CLK ) ( spare_g0_flop0 CLK ) ( spare_g0_flop1 CLK ) ( spare_g0_flop2 CLK ) ( spare_g1_flop0 CLK ) ( spare_g1_flop1 CLK ) + USE CLOCK ;
    - scan_link_0 ( PIN scan_in[0] ) ( u_read_scheduler.grant_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_1 ( u_read_scheduler.grant_q\[0\] QN ) ( u_read_scheduler.grant_q\[1\] SI ) + USE SIGNAL ;
    - scan_link_2 ( u_read_scheduler.grant_q\[1\] QN ) ( u_read_scheduler.grant_q\[2\] SI ) + USE SIGNAL ;
    - scan_link_3 ( u_read_scheduler.grant_q\[2\] QN ) ( u_read_scheduler.grant_q\[3\] SI ) + USE SIGNAL ;
    - scan_link_4 ( u_read_scheduler.grant_q\[3\] QN ) ( spare_g0_flop0 SI ) + USE SIGNAL ;
    - scan_link_5 ( spare_g0_flop0 QN ) ( spare_g0_flop1 SI ) + USE SIGNAL ;
    - scan_link_6 ( spare_g0_flop1 QN ) ( spare_g0_flop2 SI ) + USE SIGNAL ;
    - scan_link_7 ( spare_g0_flop2 QN ) ( spare_g1_flop0 SI ) + USE SIGNAL ;
    - scan_link_8 ( spare_g1_flop0 QN ) ( spare_g1_flop1 SI ) + USE SIGNAL ;
    - scan_link_9 ( spare_g1_flop1 QN ) ( u_desc_fetch.count_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_10 ( u_desc_fetch.count_q\[0\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_read_scheduler.grant_q\[0\] SE ) ( u_read_scheduler.grant_q\[1\] SE ) ( u_read_scheduler.grant_q\[2\] SE ) ( u_read_scheduler.grant_q\[3\] SE ) ( spare_g0_flop0 SE ) ( spare_g0_flop1 SE ) ( spare_g0_flop2 SE ) ( spare_g1_flop0 SE ) ( spare_g1_flop1 SE ) ( u_desc_fetch.count_q\[0\] SE ) + USE SIGNAL ;
    - mem_rdata[0] ( PIN mem_rdata[0] ) ( u_logic_0 A ) + USE SIGNAL
      + ROUTED M5 ( 5000 42 ) ( * 1300 ) VIA45
      NEW M4 ( 5000 1300 ) ( 6000 * ) VIA34
      NEW M3 ( 6000 1300 ) ( * 1215 ) VIA23
      NEW M2 ( 6000 1215 ) ( 6081 * ) VIA12 ;
    - u_logic_1_out ( u_logic_1 Y ) ( u_logic_9 A ) + USE SIGNAL
      + ROUTED M2 ( 8600 1350 ) ( 9000 * ) VIA23
      NEW M3 ( 9000 1350 ) ( * 6000 ) VIA34
      NEW M4 ( 9000 6000 ) ( 8000 * ) VIA45
      NEW M5 ( 8000 6000 ) VIA56
      NEW M6 ( 8000 6000 ) ( 30000 * ) VIA56
      NEW M5 ( 30000 6000 ) ( * 1620 ) VIA45
      NEW M4 ( 30000 1620 ) RECT ( -12 -12 60 12 ) VIA34
      NEW M3 ( 30000 1620 ) ( * 1485 ) VIA23 ;
END NETS
END DESIGN
