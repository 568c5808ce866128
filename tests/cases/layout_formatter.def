# Written by tests/cases/layout_cases.py. Edit that script and run it again.
# the formatter's good case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN formatter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 14000 ) ;
ROW ROW_0 case_rows 540 1080 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_1 case_rows 540 2430 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_2 case_rows 540 3780 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_3 case_rows 540 5130 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_4 case_rows 540 6480 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_5 case_rows 540 7830 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_6 case_rows 540 9180 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_7 case_rows 540 10530 N DO 905 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_merge.pick_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 4000 4050 ) N ;
    - u_pack.lane_0 NAND2x1_ASAP7_75t_R + PLACED ( 5000 8100 ) N ;
    - u_merge.pick_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 11000 4050 ) N ;
    - u_pack.lane_1 NAND2x1_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - u_merge.pick_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 18000 4050 ) N ;
    - u_pack.lane_2 NAND2x1_ASAP7_75t_R + PLACED ( 19000 8100 ) N ;
    - u_merge.pick_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 25000 4050 ) N ;
    - u_pack.lane_3 NAND2x1_ASAP7_75t_R + PLACED ( 26000 8100 ) N ;
    - u_merge.pick_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 32000 4050 ) N ;
    - u_pack.lane_4 NAND2x1_ASAP7_75t_R + PLACED ( 33000 8100 ) N ;
    - u_merge.pick_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 39000 4050 ) N ;
    - u_pack.lane_5 NAND2x1_ASAP7_75t_R + PLACED ( 40000 8100 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_L + PLACED ( 30000 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + FIXED ( 25000 7000 ) N ;
    - spare_g0_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 25000 7270 ) N ;
    - spare_g0_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 26620 7270 ) N ;
    - spare_g0_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 24460 7000 ) N ;
    - spare_g0_INVx1_0 INVx1_ASAP7_75t_L + FIXED ( 24460 7270 ) N ;
END COMPONENTS
PINS 10 ;
    - dma_tdata[0] + NET dma_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 13958 ) N ;
    - dma_tvalid + NET dma_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 13958 ) N ;
    - ann_valid[1] + NET ann_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 18000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
    - line_credit[1] + NET line_credit[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 40000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 25000 7000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 25000 8350 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 49460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 7000 ) ( 49460 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 1215 ) ( 49460 * )
      NEW M6 288 + SHAPE STRIPE ( 540 8350 ) ( 49460 * ) ;
END SPECIALNETS
NETS 14 ;
    - spare_g0_lo ( spare_g0_tie L ) ( spare_g0_flop0 D ) ( spare_g0_flop1 D ) ( spare_g0_NAND2x1_0 A ) ( spare_g0_NAND2x1_0 B ) ( spare_g0_INVx1_0 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_merge.pick_q\[0\] CLK ) ( u_merge.pick_q\[1\] CLK ) ( u_merge.pick_q\[2\] CLK ) ( u_merge.pick_q\[3\] CLK ) ( u_merge.pick_q\[4\] CLK ) ( u_merge.pick_q\[5\] CLK ) ( spare_g0_flop0 CLK ) ( spare_g0_flop1 CLK ) + USE CLOCK ;
    - scan_link_0 ( PIN scan_in[0] ) ( u_merge.pick_q\[0\] SI ) + USE SIGNAL ;
    - scan_link_1 ( u_merge.pick_q\[0\] QN ) ( u_merge.pick_q\[1\] SI ) + USE SIGNAL ;
    - scan_link_2 ( u_merge.pick_q\[1\] QN ) ( u_merge.pick_q\[2\] SI ) + USE SIGNAL ;
    - scan_link_3 ( u_merge.pick_q\[2\] QN ) ( u_merge.pick_q\[3\] SI ) + USE SIGNAL ;
    - scan_link_4 ( u_merge.pick_q\[3\] QN ) ( u_merge.pick_q\[4\] SI ) + USE SIGNAL ;
    - scan_link_5 ( u_merge.pick_q\[4\] QN ) ( u_merge.pick_q\[5\] SI ) + USE SIGNAL ;
    - scan_link_6 ( u_merge.pick_q\[5\] QN ) ( spare_g0_flop0 SI ) + USE SIGNAL ;
    - scan_link_7 ( spare_g0_flop0 QN ) ( spare_g0_flop1 SI ) + USE SIGNAL ;
    - scan_link_8 ( spare_g0_flop1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_merge.pick_q\[0\] SE ) ( u_merge.pick_q\[1\] SE ) ( u_merge.pick_q\[2\] SE ) ( u_merge.pick_q\[3\] SE ) ( u_merge.pick_q\[4\] SE ) ( u_merge.pick_q\[5\] SE ) ( spare_g0_flop0 SE ) ( spare_g0_flop1 SE ) + USE SIGNAL ;
    - dma_tdata[0] ( u_pack.lane_3 Y ) ( PIN dma_tdata[0] ) + USE SIGNAL
      + ROUTED M2 ( 26000 8235 ) ( 20000 * ) VIA23
      NEW M3 ( 20000 8235 ) ( * 10000 ) VIA34
      NEW M4 ( 20000 10000 ) VIA45
      NEW M5 ( 20000 10000 ) ( * 13958 ) ;
END NETS
END DESIGN
