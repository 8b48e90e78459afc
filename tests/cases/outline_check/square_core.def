VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN perentie_psa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24300 24300 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
END DESIGN
