# Written by tests/cases/layout_cases.py. Edit that script and run it again.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

SITE case_rows
  CLASS CORE ;
  SIZE 0.054 BY 1.35 ;
END case_rows

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
END M8

LAYER V8
  TYPE CUT ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
END M9

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V1 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M2 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V2 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M6 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V6 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M7 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V7 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M8 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA78

VIA VIA89 DEFAULT
  LAYER M8 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V8 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M9 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA89

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END INVx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END INVx1_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END Y
END BUFx2_ASAP7_75t_SL

MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END Y
END NAND2x1_ASAP7_75t_L

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END Y
END NAND2x1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END Y
END NAND2x1_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.170 0.05 0.188 0.2 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.220 0.05 0.238 0.2 ;
    END
  END QN
END SDFHx1_ASAP7_75t_L

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.170 0.05 0.188 0.2 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.220 0.05 0.238 0.2 ;
    END
  END QN
END SDFHx1_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT 0.020 0.05 0.038 0.2 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.070 0.05 0.088 0.2 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.120 0.05 0.138 0.2 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.170 0.05 0.188 0.2 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.220 0.05 0.238 0.2 ;
    END
  END QN
END SDFHx1_ASAP7_75t_SL

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.216 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN L
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.038 0.2 ;
    END
  END L
END TIELOx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_L

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
  SITE asap7sc7p5t ;
END FILLER_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.324 BY 0.270 ;
  SITE asap7sc7p5t ;
END DECAPx1_ASAP7_75t_R

MACRO WIDEx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 36.000 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.038 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.02 0.05 0.038 0.2 ;
    END
  END Y
END WIDEx1_ASAP7_75t_R

MACRO ram_case
  CLASS BLOCK ;
  SIZE 8.000 BY 10.000 ;
  PIN addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.916 4.988 8.000 5.012 ;
    END
  END addr[0]
END ram_case

MACRO bank_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 40.000 ;
  PIN mem_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0.000 5.012 0.084 ;
    END
  END mem_rdata[0]
  PIN mem_arvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.988 0.000 15.012 0.084 ;
    END
  END mem_arvalid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 39.916 4.012 40.000 ;
    END
  END core_clk
  PIN ann_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 39.916 10.012 40.000 ;
    END
  END ann_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 39.916 12.012 40.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.988 39.916 14.012 40.000 ;
    END
  END scan_out[0]
END bank_slice

MACRO formatter
  CLASS BLOCK ;
  SIZE 44.000 BY 12.000 ;
  PIN ann_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.084 ;
    END
  END ann_valid[1]
  PIN ann_valid[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.988 0.000 34.012 0.084 ;
    END
  END ann_valid[2]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 0.000 30.012 0.084 ;
    END
  END core_clk
  PIN dma_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.988 11.916 17.012 12.000 ;
    END
  END dma_tdata[0]
  PIN dma_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.988 11.916 22.012 12.000 ;
    END
  END dma_tvalid
END formatter

END LIBRARY
