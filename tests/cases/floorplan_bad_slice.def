VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100008 ) ;
ROW row_0 asap7sc7p5t 0 1080 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 1350 N DO 1852 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 1620 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 1890 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_macro fakeram_256x128 + FIXED ( 20088 10000 ) S ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 37098 50220 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 50004 1350 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 60000 1350 ) N ;
- f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 70002 1350 ) N ;
- b0 BUFx2_ASAP7_75t_R + PLACED ( 55026 1620 ) FS ;
- t0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) FS ;
- b1 BUFx2_ASAP7_75t_SL + PLACED ( 80028 1620 ) FS ;
- b2 BUFx2_ASAP7_75t_SL + PLACED ( 81000 1620 ) FS ;
- b3 BUFx2_ASAP7_75t_SL + PLACED ( 82026 1620 ) FS ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 240 ) + PLACED ( 40020 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40404 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 40788 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 41172 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 41556 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 60012 100008 ) S ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 100008 50000 ) ;
END SPECIALNETS
NETS 8 ;
- clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( u_macro clk ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
- chain_0_1 ( f0 QN ) ( f1 SI ) ( f3 D ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( b0 A ) + USE SIGNAL ;
- chain_1_0 ( b0 Y ) ( f2 SI ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( f2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
