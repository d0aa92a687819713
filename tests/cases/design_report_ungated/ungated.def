VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ungated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22080 60480 ) ;
ROW ROW_0 CoreSite 1440 3780 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1440 7560 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1440 11340 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1440 15120 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 1440 18900 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 1440 22680 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 1440 26460 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 1440 30240 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 1440 34020 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 1440 37800 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 1440 41580 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 1440 45360 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 1440 49140 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 1440 52920 FS DO 40 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - f0 sg13g2_dfrbpq_1 ;
    - f1 sg13g2_dfrbpq_1 ;
    - f2 sg13g2_dfrbpq_1 ;
    - f3 sg13g2_dfrbpq_1 ;
    - f4 sg13g2_dfrbpq_1 ;
    - f5 sg13g2_dfrbpq_1 ;
    - f6 sg13g2_dfrbpq_1 ;
    - f7 sg13g2_dfrbpq_1 ;
    - f8 sg13g2_dfrbpq_1 ;
    - f9 sg13g2_dfrbpq_1 ;
    - gate sg13g2_slgcp_1 ;
    - root sg13g2_buf_4 ;
END COMPONENTS
PINS 23 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL ;
    - d[2] + NET d[2] + DIRECTION INPUT + USE SIGNAL ;
    - d[3] + NET d[3] + DIRECTION INPUT + USE SIGNAL ;
    - d[4] + NET d[4] + DIRECTION INPUT + USE SIGNAL ;
    - d[5] + NET d[5] + DIRECTION INPUT + USE SIGNAL ;
    - d[6] + NET d[6] + DIRECTION INPUT + USE SIGNAL ;
    - d[7] + NET d[7] + DIRECTION INPUT + USE SIGNAL ;
    - d[8] + NET d[8] + DIRECTION INPUT + USE SIGNAL ;
    - d[9] + NET d[9] + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[3] + NET q[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[4] + NET q[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[5] + NET q[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[6] + NET q[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[7] + NET q[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[8] + NET q[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - q[9] + NET q[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 26 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - clk_buffered ( root X ) ( gate CLK ) ( f9 CLK ) ( f8 CLK ) ( f7 CLK ) ( f6 CLK ) ( f5 CLK )
      ( f4 CLK ) ( f3 CLK ) ( f2 CLK ) + USE SIGNAL ;
    - clk_gated ( gate GCLK ) ( f1 CLK ) ( f0 CLK ) + USE SIGNAL ;
    - d[0] ( PIN d[0] ) ( f0 D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( f1 D ) + USE SIGNAL ;
    - d[2] ( PIN d[2] ) ( f2 D ) + USE SIGNAL ;
    - d[3] ( PIN d[3] ) ( f3 D ) + USE SIGNAL ;
    - d[4] ( PIN d[4] ) ( f4 D ) + USE SIGNAL ;
    - d[5] ( PIN d[5] ) ( f5 D ) + USE SIGNAL ;
    - d[6] ( PIN d[6] ) ( f6 D ) + USE SIGNAL ;
    - d[7] ( PIN d[7] ) ( f7 D ) + USE SIGNAL ;
    - d[8] ( PIN d[8] ) ( f8 D ) + USE SIGNAL ;
    - d[9] ( PIN d[9] ) ( f9 D ) + USE SIGNAL ;
    - enable ( PIN enable ) ( gate GATE ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( f0 Q ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( f1 Q ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) ( f2 Q ) + USE SIGNAL ;
    - q[3] ( PIN q[3] ) ( f3 Q ) + USE SIGNAL ;
    - q[4] ( PIN q[4] ) ( f4 Q ) + USE SIGNAL ;
    - q[5] ( PIN q[5] ) ( f5 Q ) + USE SIGNAL ;
    - q[6] ( PIN q[6] ) ( f6 Q ) + USE SIGNAL ;
    - q[7] ( PIN q[7] ) ( f7 Q ) + USE SIGNAL ;
    - q[8] ( PIN q[8] ) ( f8 Q ) + USE SIGNAL ;
    - q[9] ( PIN q[9] ) ( f9 Q ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( f9 RESET_B ) ( f8 RESET_B ) ( f7 RESET_B ) ( f6 RESET_B ) ( f5 RESET_B ) ( f4 RESET_B )
      ( f3 RESET_B ) ( f2 RESET_B ) ( f1 RESET_B ) ( f0 RESET_B ) + USE SIGNAL ;
    - zero_ ( gate SCE ) + USE GROUND ;
END NETS
END DESIGN
