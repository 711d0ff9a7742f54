# ============================================================================
# good.def : two tiles, cells in their notches and channels, all legal
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN legal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 8100 ) ;

ROW row_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 540 1620 N DO 380 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 540 1890 FS DO 380 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 540 2160 N DO 380 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 540 2430 FS DO 380 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 540 2700 N DO 380 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 540 2970 FS DO 380 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 540 3240 N DO 380 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 540 3510 FS DO 380 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 540 3780 N DO 380 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 540 4050 FS DO 380 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 540 4320 N DO 380 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 540 4590 FS DO 380 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 540 4860 N DO 380 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 540 5130 FS DO 380 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 540 5400 N DO 380 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 540 5670 FS DO 380 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 540 5940 N DO 380 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 540 6210 FS DO 380 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 540 6480 N DO 380 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 540 6750 FS DO 380 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 540 7020 N DO 380 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 540 7290 FS DO 380 BY 1 STEP 54 0 ;

REGIONS 1 ;
    - pocket_b ( 12960 3780 ) ( 15660 6480 ) + TYPE FENCE ;
END REGIONS

COMPONENTS 9 ;
    - tile_a drp_tile + FIXED ( 1620 1080 ) N ;
    - tile_b drp_tile + FIXED ( 12960 1080 ) FN ;
    - node_a INVx1_ASAP7_75t_L + PLACED ( 5400 4860 ) N ;
    - node_b0 INVx1_ASAP7_75t_L + PLACED ( 13500 4860 ) N ;
    - node_b1 INVx1_ASAP7_75t_L + PLACED ( 13662 4860 ) N ;
    - tap_left TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - channel_left BUFx2_ASAP7_75t_L + PLACED ( 648 810 ) FS ;
    - channel_mid INVx1_ASAP7_75t_L + PLACED ( 9720 4320 ) N ;
    - top_right INVx1_ASAP7_75t_L + PLACED ( 19980 7020 ) N ;
END COMPONENTS

NETS 1 ;
    - link ( node_a Y ) ( channel_mid A ) ;
END NETS

GROUPS 1 ;
    - pocket_b_cells node_b0 node_b1 + REGION pocket_b ;
END GROUPS

END DESIGN
