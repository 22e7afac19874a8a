# Deliberately bad slice floorplan for the floorplan check: u_ladder_5 mirrored to face east,
# u_ladder_2 moved 8 um west into the channel of u_ladder_1, and trig_data[0] on the west edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN obe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130194 97470 ) ;
TRACKS X 116 DO 1626 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1217 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1626 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1217 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1626 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1217 STEP 80 LAYER M8 ;
TRACKS X 16 DO 2034 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1523 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2711 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1523 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2712 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2031 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3615 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2031 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2708 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 361 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 360 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3617 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2708 STEP 36 LAYER M1 ;
COMPONENTS 8 ;
    - u_ladder_0 fakeregfile_128x64 + FIXED ( 33596 1080 ) FS ;
    - u_ladder_1 fakeregfile_128x64 + FIXED ( 55196 1080 ) FS ;
    - u_ladder_2 fakeregfile_128x64 + FIXED ( 68796 1080 ) FS ;
    - u_ladder_3 fakeregfile_128x64 + FIXED ( 98396 1080 ) FS ;
    - u_ladder_4 fakeregfile_128x64 + FIXED ( 33596 62790 ) N ;
    - u_ladder_5 fakeregfile_128x64 + FIXED ( 46836 62790 ) FN ;
    - u_ladder_6 fakeregfile_128x64 + FIXED ( 76796 62790 ) N ;
    - u_ladder_7 fakeregfile_128x64 + FIXED ( 98396 62790 ) N ;
END COMPONENTS
PINS 208 ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62748 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62652 ) N ;
    - cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62556 ) N ;
    - cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62460 ) N ;
    - cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62364 ) N ;
    - cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62268 ) N ;
    - cfg_addr[6] + NET cfg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62172 ) N ;
    - cfg_addr[7] + NET cfg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62076 ) N ;
    - cfg_rdata[0] + NET cfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61980 ) N ;
    - cfg_rdata[10] + NET cfg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 61884 ) N ;
    - cfg_rdata[11] + NET cfg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40956 ) N ;
    - cfg_rdata[12] + NET cfg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40860 ) N ;
    - cfg_rdata[13] + NET cfg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40764 ) N ;
    - cfg_rdata[14] + NET cfg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40668 ) N ;
    - cfg_rdata[15] + NET cfg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40572 ) N ;
    - cfg_rdata[16] + NET cfg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40476 ) N ;
    - cfg_rdata[17] + NET cfg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40380 ) N ;
    - cfg_rdata[18] + NET cfg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40284 ) N ;
    - cfg_rdata[19] + NET cfg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40188 ) N ;
    - cfg_rdata[1] + NET cfg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40092 ) N ;
    - cfg_rdata[20] + NET cfg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39996 ) N ;
    - cfg_rdata[21] + NET cfg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39900 ) N ;
    - cfg_rdata[22] + NET cfg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39804 ) N ;
    - cfg_rdata[23] + NET cfg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39708 ) N ;
    - cfg_rdata[24] + NET cfg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39612 ) N ;
    - cfg_rdata[25] + NET cfg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39516 ) N ;
    - cfg_rdata[26] + NET cfg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39420 ) N ;
    - cfg_rdata[27] + NET cfg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39324 ) N ;
    - cfg_rdata[28] + NET cfg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39228 ) N ;
    - cfg_rdata[29] + NET cfg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39132 ) N ;
    - cfg_rdata[2] + NET cfg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39036 ) N ;
    - cfg_rdata[30] + NET cfg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38940 ) N ;
    - cfg_rdata[31] + NET cfg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38844 ) N ;
    - cfg_rdata[3] + NET cfg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38748 ) N ;
    - cfg_rdata[4] + NET cfg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38652 ) N ;
    - cfg_rdata[5] + NET cfg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38556 ) N ;
    - cfg_rdata[6] + NET cfg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38460 ) N ;
    - cfg_rdata[7] + NET cfg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38364 ) N ;
    - cfg_rdata[8] + NET cfg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38268 ) N ;
    - cfg_rdata[9] + NET cfg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38172 ) N ;
    - cfg_rvalid + NET cfg_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38076 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37980 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37884 ) N ;
    - cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37788 ) N ;
    - cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37692 ) N ;
    - cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37596 ) N ;
    - cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37500 ) N ;
    - cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37404 ) N ;
    - cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37308 ) N ;
    - cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37212 ) N ;
    - cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37116 ) N ;
    - cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37020 ) N ;
    - cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36924 ) N ;
    - cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36828 ) N ;
    - cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36732 ) N ;
    - cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36636 ) N ;
    - cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36540 ) N ;
    - cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36444 ) N ;
    - cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36348 ) N ;
    - cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36252 ) N ;
    - cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36156 ) N ;
    - cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36060 ) N ;
    - cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35964 ) N ;
    - cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35868 ) N ;
    - cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35772 ) N ;
    - cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35676 ) N ;
    - cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35580 ) N ;
    - cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35484 ) N ;
    - cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35388 ) N ;
    - cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35292 ) N ;
    - cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35196 ) N ;
    - cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35100 ) N ;
    - cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35004 ) N ;
    - cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 34908 ) N ;
    - cfg_we + NET cfg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46140 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66012 42 ) N ;
    - op_data[0] + NET op_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51324 ) N ;
    - op_data[10] + NET op_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51228 ) N ;
    - op_data[11] + NET op_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51132 ) N ;
    - op_data[12] + NET op_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51036 ) N ;
    - op_data[13] + NET op_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50940 ) N ;
    - op_data[14] + NET op_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50844 ) N ;
    - op_data[15] + NET op_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50748 ) N ;
    - op_data[16] + NET op_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50652 ) N ;
    - op_data[17] + NET op_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50556 ) N ;
    - op_data[18] + NET op_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50460 ) N ;
    - op_data[19] + NET op_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50364 ) N ;
    - op_data[1] + NET op_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50268 ) N ;
    - op_data[20] + NET op_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50172 ) N ;
    - op_data[21] + NET op_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50076 ) N ;
    - op_data[22] + NET op_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49980 ) N ;
    - op_data[23] + NET op_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49884 ) N ;
    - op_data[24] + NET op_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49788 ) N ;
    - op_data[25] + NET op_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49692 ) N ;
    - op_data[26] + NET op_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49596 ) N ;
    - op_data[27] + NET op_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49500 ) N ;
    - op_data[28] + NET op_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49404 ) N ;
    - op_data[29] + NET op_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49308 ) N ;
    - op_data[2] + NET op_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49212 ) N ;
    - op_data[30] + NET op_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49116 ) N ;
    - op_data[31] + NET op_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49020 ) N ;
    - op_data[32] + NET op_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48924 ) N ;
    - op_data[33] + NET op_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48828 ) N ;
    - op_data[34] + NET op_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48732 ) N ;
    - op_data[35] + NET op_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48636 ) N ;
    - op_data[36] + NET op_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48540 ) N ;
    - op_data[37] + NET op_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48444 ) N ;
    - op_data[38] + NET op_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48348 ) N ;
    - op_data[39] + NET op_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48252 ) N ;
    - op_data[3] + NET op_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48156 ) N ;
    - op_data[40] + NET op_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48060 ) N ;
    - op_data[41] + NET op_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47964 ) N ;
    - op_data[42] + NET op_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47868 ) N ;
    - op_data[43] + NET op_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47772 ) N ;
    - op_data[44] + NET op_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47676 ) N ;
    - op_data[45] + NET op_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47580 ) N ;
    - op_data[46] + NET op_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47484 ) N ;
    - op_data[47] + NET op_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47388 ) N ;
    - op_data[48] + NET op_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47292 ) N ;
    - op_data[49] + NET op_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47196 ) N ;
    - op_data[4] + NET op_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47100 ) N ;
    - op_data[50] + NET op_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47004 ) N ;
    - op_data[51] + NET op_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46908 ) N ;
    - op_data[52] + NET op_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46812 ) N ;
    - op_data[5] + NET op_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46716 ) N ;
    - op_data[6] + NET op_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46620 ) N ;
    - op_data[7] + NET op_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46524 ) N ;
    - op_data[8] + NET op_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46428 ) N ;
    - op_data[9] + NET op_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46332 ) N ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 34812 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46236 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59196 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59292 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70140 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70236 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70332 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70428 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70524 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70620 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70716 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70908 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 71004 42 ) N ;
    - trig_data[0] + NET trig_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50012 ) N ;
    - trig_data[10] + NET trig_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 34812 ) N ;
    - trig_data[11] + NET trig_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 34908 ) N ;
    - trig_data[12] + NET trig_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35004 ) N ;
    - trig_data[13] + NET trig_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35100 ) N ;
    - trig_data[14] + NET trig_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35196 ) N ;
    - trig_data[15] + NET trig_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35292 ) N ;
    - trig_data[16] + NET trig_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35388 ) N ;
    - trig_data[17] + NET trig_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35484 ) N ;
    - trig_data[18] + NET trig_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35580 ) N ;
    - trig_data[19] + NET trig_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35676 ) N ;
    - trig_data[1] + NET trig_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35772 ) N ;
    - trig_data[20] + NET trig_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35868 ) N ;
    - trig_data[21] + NET trig_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 35964 ) N ;
    - trig_data[22] + NET trig_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36060 ) N ;
    - trig_data[23] + NET trig_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36156 ) N ;
    - trig_data[24] + NET trig_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36252 ) N ;
    - trig_data[25] + NET trig_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36348 ) N ;
    - trig_data[26] + NET trig_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36444 ) N ;
    - trig_data[27] + NET trig_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36540 ) N ;
    - trig_data[28] + NET trig_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36636 ) N ;
    - trig_data[29] + NET trig_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36732 ) N ;
    - trig_data[2] + NET trig_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36828 ) N ;
    - trig_data[30] + NET trig_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 36924 ) N ;
    - trig_data[31] + NET trig_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37020 ) N ;
    - trig_data[32] + NET trig_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37116 ) N ;
    - trig_data[33] + NET trig_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37212 ) N ;
    - trig_data[34] + NET trig_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37308 ) N ;
    - trig_data[35] + NET trig_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37404 ) N ;
    - trig_data[36] + NET trig_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37500 ) N ;
    - trig_data[37] + NET trig_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37596 ) N ;
    - trig_data[38] + NET trig_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37692 ) N ;
    - trig_data[39] + NET trig_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37788 ) N ;
    - trig_data[3] + NET trig_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37884 ) N ;
    - trig_data[40] + NET trig_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 37980 ) N ;
    - trig_data[41] + NET trig_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38076 ) N ;
    - trig_data[42] + NET trig_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38172 ) N ;
    - trig_data[43] + NET trig_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38268 ) N ;
    - trig_data[44] + NET trig_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38364 ) N ;
    - trig_data[45] + NET trig_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38460 ) N ;
    - trig_data[46] + NET trig_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38556 ) N ;
    - trig_data[47] + NET trig_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38652 ) N ;
    - trig_data[48] + NET trig_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38748 ) N ;
    - trig_data[49] + NET trig_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38844 ) N ;
    - trig_data[4] + NET trig_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 38940 ) N ;
    - trig_data[50] + NET trig_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39036 ) N ;
    - trig_data[51] + NET trig_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39132 ) N ;
    - trig_data[52] + NET trig_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39228 ) N ;
    - trig_data[53] + NET trig_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39324 ) N ;
    - trig_data[54] + NET trig_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39420 ) N ;
    - trig_data[55] + NET trig_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39516 ) N ;
    - trig_data[56] + NET trig_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39612 ) N ;
    - trig_data[57] + NET trig_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39708 ) N ;
    - trig_data[58] + NET trig_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39804 ) N ;
    - trig_data[59] + NET trig_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39900 ) N ;
    - trig_data[5] + NET trig_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 39996 ) N ;
    - trig_data[60] + NET trig_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 61884 ) N ;
    - trig_data[61] + NET trig_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 61980 ) N ;
    - trig_data[62] + NET trig_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62076 ) N ;
    - trig_data[63] + NET trig_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62172 ) N ;
    - trig_data[6] + NET trig_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62268 ) N ;
    - trig_data[7] + NET trig_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62364 ) N ;
    - trig_data[8] + NET trig_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62460 ) N ;
    - trig_data[9] + NET trig_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62556 ) N ;
    - trig_ready + NET trig_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62652 ) N ;
    - trig_valid + NET trig_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 130152 62748 ) N ;
END PINS
NETS 208 ;
    - cfg_addr[0] ( PIN cfg_addr[0] ) + USE SIGNAL ;
    - cfg_addr[1] ( PIN cfg_addr[1] ) + USE SIGNAL ;
    - cfg_addr[2] ( PIN cfg_addr[2] ) + USE SIGNAL ;
    - cfg_addr[3] ( PIN cfg_addr[3] ) + USE SIGNAL ;
    - cfg_addr[4] ( PIN cfg_addr[4] ) + USE SIGNAL ;
    - cfg_addr[5] ( PIN cfg_addr[5] ) + USE SIGNAL ;
    - cfg_addr[6] ( PIN cfg_addr[6] ) + USE SIGNAL ;
    - cfg_addr[7] ( PIN cfg_addr[7] ) + USE SIGNAL ;
    - cfg_rdata[0] ( PIN cfg_rdata[0] ) + USE SIGNAL ;
    - cfg_rdata[10] ( PIN cfg_rdata[10] ) + USE SIGNAL ;
    - cfg_rdata[11] ( PIN cfg_rdata[11] ) + USE SIGNAL ;
    - cfg_rdata[12] ( PIN cfg_rdata[12] ) + USE SIGNAL ;
    - cfg_rdata[13] ( PIN cfg_rdata[13] ) + USE SIGNAL ;
    - cfg_rdata[14] ( PIN cfg_rdata[14] ) + USE SIGNAL ;
    - cfg_rdata[15] ( PIN cfg_rdata[15] ) + USE SIGNAL ;
    - cfg_rdata[16] ( PIN cfg_rdata[16] ) + USE SIGNAL ;
    - cfg_rdata[17] ( PIN cfg_rdata[17] ) + USE SIGNAL ;
    - cfg_rdata[18] ( PIN cfg_rdata[18] ) + USE SIGNAL ;
    - cfg_rdata[19] ( PIN cfg_rdata[19] ) + USE SIGNAL ;
    - cfg_rdata[1] ( PIN cfg_rdata[1] ) + USE SIGNAL ;
    - cfg_rdata[20] ( PIN cfg_rdata[20] ) + USE SIGNAL ;
    - cfg_rdata[21] ( PIN cfg_rdata[21] ) + USE SIGNAL ;
    - cfg_rdata[22] ( PIN cfg_rdata[22] ) + USE SIGNAL ;
    - cfg_rdata[23] ( PIN cfg_rdata[23] ) + USE SIGNAL ;
    - cfg_rdata[24] ( PIN cfg_rdata[24] ) + USE SIGNAL ;
    - cfg_rdata[25] ( PIN cfg_rdata[25] ) + USE SIGNAL ;
    - cfg_rdata[26] ( PIN cfg_rdata[26] ) + USE SIGNAL ;
    - cfg_rdata[27] ( PIN cfg_rdata[27] ) + USE SIGNAL ;
    - cfg_rdata[28] ( PIN cfg_rdata[28] ) + USE SIGNAL ;
    - cfg_rdata[29] ( PIN cfg_rdata[29] ) + USE SIGNAL ;
    - cfg_rdata[2] ( PIN cfg_rdata[2] ) + USE SIGNAL ;
    - cfg_rdata[30] ( PIN cfg_rdata[30] ) + USE SIGNAL ;
    - cfg_rdata[31] ( PIN cfg_rdata[31] ) + USE SIGNAL ;
    - cfg_rdata[3] ( PIN cfg_rdata[3] ) + USE SIGNAL ;
    - cfg_rdata[4] ( PIN cfg_rdata[4] ) + USE SIGNAL ;
    - cfg_rdata[5] ( PIN cfg_rdata[5] ) + USE SIGNAL ;
    - cfg_rdata[6] ( PIN cfg_rdata[6] ) + USE SIGNAL ;
    - cfg_rdata[7] ( PIN cfg_rdata[7] ) + USE SIGNAL ;
    - cfg_rdata[8] ( PIN cfg_rdata[8] ) + USE SIGNAL ;
    - cfg_rdata[9] ( PIN cfg_rdata[9] ) + USE SIGNAL ;
    - cfg_rvalid ( PIN cfg_rvalid ) + USE SIGNAL ;
    - cfg_valid ( PIN cfg_valid ) + USE SIGNAL ;
    - cfg_wdata[0] ( PIN cfg_wdata[0] ) + USE SIGNAL ;
    - cfg_wdata[10] ( PIN cfg_wdata[10] ) + USE SIGNAL ;
    - cfg_wdata[11] ( PIN cfg_wdata[11] ) + USE SIGNAL ;
    - cfg_wdata[12] ( PIN cfg_wdata[12] ) + USE SIGNAL ;
    - cfg_wdata[13] ( PIN cfg_wdata[13] ) + USE SIGNAL ;
    - cfg_wdata[14] ( PIN cfg_wdata[14] ) + USE SIGNAL ;
    - cfg_wdata[15] ( PIN cfg_wdata[15] ) + USE SIGNAL ;
    - cfg_wdata[16] ( PIN cfg_wdata[16] ) + USE SIGNAL ;
    - cfg_wdata[17] ( PIN cfg_wdata[17] ) + USE SIGNAL ;
    - cfg_wdata[18] ( PIN cfg_wdata[18] ) + USE SIGNAL ;
    - cfg_wdata[19] ( PIN cfg_wdata[19] ) + USE SIGNAL ;
    - cfg_wdata[1] ( PIN cfg_wdata[1] ) + USE SIGNAL ;
    - cfg_wdata[20] ( PIN cfg_wdata[20] ) + USE SIGNAL ;
    - cfg_wdata[21] ( PIN cfg_wdata[21] ) + USE SIGNAL ;
    - cfg_wdata[22] ( PIN cfg_wdata[22] ) + USE SIGNAL ;
    - cfg_wdata[23] ( PIN cfg_wdata[23] ) + USE SIGNAL ;
    - cfg_wdata[24] ( PIN cfg_wdata[24] ) + USE SIGNAL ;
    - cfg_wdata[25] ( PIN cfg_wdata[25] ) + USE SIGNAL ;
    - cfg_wdata[26] ( PIN cfg_wdata[26] ) + USE SIGNAL ;
    - cfg_wdata[27] ( PIN cfg_wdata[27] ) + USE SIGNAL ;
    - cfg_wdata[28] ( PIN cfg_wdata[28] ) + USE SIGNAL ;
    - cfg_wdata[29] ( PIN cfg_wdata[29] ) + USE SIGNAL ;
    - cfg_wdata[2] ( PIN cfg_wdata[2] ) + USE SIGNAL ;
    - cfg_wdata[30] ( PIN cfg_wdata[30] ) + USE SIGNAL ;
    - cfg_wdata[31] ( PIN cfg_wdata[31] ) + USE SIGNAL ;
    - cfg_wdata[3] ( PIN cfg_wdata[3] ) + USE SIGNAL ;
    - cfg_wdata[4] ( PIN cfg_wdata[4] ) + USE SIGNAL ;
    - cfg_wdata[5] ( PIN cfg_wdata[5] ) + USE SIGNAL ;
    - cfg_wdata[6] ( PIN cfg_wdata[6] ) + USE SIGNAL ;
    - cfg_wdata[7] ( PIN cfg_wdata[7] ) + USE SIGNAL ;
    - cfg_wdata[8] ( PIN cfg_wdata[8] ) + USE SIGNAL ;
    - cfg_wdata[9] ( PIN cfg_wdata[9] ) + USE SIGNAL ;
    - cfg_we ( PIN cfg_we ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - op_data[0] ( PIN op_data[0] ) + USE SIGNAL ;
    - op_data[10] ( PIN op_data[10] ) + USE SIGNAL ;
    - op_data[11] ( PIN op_data[11] ) + USE SIGNAL ;
    - op_data[12] ( PIN op_data[12] ) + USE SIGNAL ;
    - op_data[13] ( PIN op_data[13] ) + USE SIGNAL ;
    - op_data[14] ( PIN op_data[14] ) + USE SIGNAL ;
    - op_data[15] ( PIN op_data[15] ) + USE SIGNAL ;
    - op_data[16] ( PIN op_data[16] ) + USE SIGNAL ;
    - op_data[17] ( PIN op_data[17] ) + USE SIGNAL ;
    - op_data[18] ( PIN op_data[18] ) + USE SIGNAL ;
    - op_data[19] ( PIN op_data[19] ) + USE SIGNAL ;
    - op_data[1] ( PIN op_data[1] ) + USE SIGNAL ;
    - op_data[20] ( PIN op_data[20] ) + USE SIGNAL ;
    - op_data[21] ( PIN op_data[21] ) + USE SIGNAL ;
    - op_data[22] ( PIN op_data[22] ) + USE SIGNAL ;
    - op_data[23] ( PIN op_data[23] ) + USE SIGNAL ;
    - op_data[24] ( PIN op_data[24] ) + USE SIGNAL ;
    - op_data[25] ( PIN op_data[25] ) + USE SIGNAL ;
    - op_data[26] ( PIN op_data[26] ) + USE SIGNAL ;
    - op_data[27] ( PIN op_data[27] ) + USE SIGNAL ;
    - op_data[28] ( PIN op_data[28] ) + USE SIGNAL ;
    - op_data[29] ( PIN op_data[29] ) + USE SIGNAL ;
    - op_data[2] ( PIN op_data[2] ) + USE SIGNAL ;
    - op_data[30] ( PIN op_data[30] ) + USE SIGNAL ;
    - op_data[31] ( PIN op_data[31] ) + USE SIGNAL ;
    - op_data[32] ( PIN op_data[32] ) + USE SIGNAL ;
    - op_data[33] ( PIN op_data[33] ) + USE SIGNAL ;
    - op_data[34] ( PIN op_data[34] ) + USE SIGNAL ;
    - op_data[35] ( PIN op_data[35] ) + USE SIGNAL ;
    - op_data[36] ( PIN op_data[36] ) + USE SIGNAL ;
    - op_data[37] ( PIN op_data[37] ) + USE SIGNAL ;
    - op_data[38] ( PIN op_data[38] ) + USE SIGNAL ;
    - op_data[39] ( PIN op_data[39] ) + USE SIGNAL ;
    - op_data[3] ( PIN op_data[3] ) + USE SIGNAL ;
    - op_data[40] ( PIN op_data[40] ) + USE SIGNAL ;
    - op_data[41] ( PIN op_data[41] ) + USE SIGNAL ;
    - op_data[42] ( PIN op_data[42] ) + USE SIGNAL ;
    - op_data[43] ( PIN op_data[43] ) + USE SIGNAL ;
    - op_data[44] ( PIN op_data[44] ) + USE SIGNAL ;
    - op_data[45] ( PIN op_data[45] ) + USE SIGNAL ;
    - op_data[46] ( PIN op_data[46] ) + USE SIGNAL ;
    - op_data[47] ( PIN op_data[47] ) + USE SIGNAL ;
    - op_data[48] ( PIN op_data[48] ) + USE SIGNAL ;
    - op_data[49] ( PIN op_data[49] ) + USE SIGNAL ;
    - op_data[4] ( PIN op_data[4] ) + USE SIGNAL ;
    - op_data[50] ( PIN op_data[50] ) + USE SIGNAL ;
    - op_data[51] ( PIN op_data[51] ) + USE SIGNAL ;
    - op_data[52] ( PIN op_data[52] ) + USE SIGNAL ;
    - op_data[5] ( PIN op_data[5] ) + USE SIGNAL ;
    - op_data[6] ( PIN op_data[6] ) + USE SIGNAL ;
    - op_data[7] ( PIN op_data[7] ) + USE SIGNAL ;
    - op_data[8] ( PIN op_data[8] ) + USE SIGNAL ;
    - op_data[9] ( PIN op_data[9] ) + USE SIGNAL ;
    - op_ready ( PIN op_ready ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - trig_data[0] ( PIN trig_data[0] ) + USE SIGNAL ;
    - trig_data[10] ( PIN trig_data[10] ) + USE SIGNAL ;
    - trig_data[11] ( PIN trig_data[11] ) + USE SIGNAL ;
    - trig_data[12] ( PIN trig_data[12] ) + USE SIGNAL ;
    - trig_data[13] ( PIN trig_data[13] ) + USE SIGNAL ;
    - trig_data[14] ( PIN trig_data[14] ) + USE SIGNAL ;
    - trig_data[15] ( PIN trig_data[15] ) + USE SIGNAL ;
    - trig_data[16] ( PIN trig_data[16] ) + USE SIGNAL ;
    - trig_data[17] ( PIN trig_data[17] ) + USE SIGNAL ;
    - trig_data[18] ( PIN trig_data[18] ) + USE SIGNAL ;
    - trig_data[19] ( PIN trig_data[19] ) + USE SIGNAL ;
    - trig_data[1] ( PIN trig_data[1] ) + USE SIGNAL ;
    - trig_data[20] ( PIN trig_data[20] ) + USE SIGNAL ;
    - trig_data[21] ( PIN trig_data[21] ) + USE SIGNAL ;
    - trig_data[22] ( PIN trig_data[22] ) + USE SIGNAL ;
    - trig_data[23] ( PIN trig_data[23] ) + USE SIGNAL ;
    - trig_data[24] ( PIN trig_data[24] ) + USE SIGNAL ;
    - trig_data[25] ( PIN trig_data[25] ) + USE SIGNAL ;
    - trig_data[26] ( PIN trig_data[26] ) + USE SIGNAL ;
    - trig_data[27] ( PIN trig_data[27] ) + USE SIGNAL ;
    - trig_data[28] ( PIN trig_data[28] ) + USE SIGNAL ;
    - trig_data[29] ( PIN trig_data[29] ) + USE SIGNAL ;
    - trig_data[2] ( PIN trig_data[2] ) + USE SIGNAL ;
    - trig_data[30] ( PIN trig_data[30] ) + USE SIGNAL ;
    - trig_data[31] ( PIN trig_data[31] ) + USE SIGNAL ;
    - trig_data[32] ( PIN trig_data[32] ) + USE SIGNAL ;
    - trig_data[33] ( PIN trig_data[33] ) + USE SIGNAL ;
    - trig_data[34] ( PIN trig_data[34] ) + USE SIGNAL ;
    - trig_data[35] ( PIN trig_data[35] ) + USE SIGNAL ;
    - trig_data[36] ( PIN trig_data[36] ) + USE SIGNAL ;
    - trig_data[37] ( PIN trig_data[37] ) + USE SIGNAL ;
    - trig_data[38] ( PIN trig_data[38] ) + USE SIGNAL ;
    - trig_data[39] ( PIN trig_data[39] ) + USE SIGNAL ;
    - trig_data[3] ( PIN trig_data[3] ) + USE SIGNAL ;
    - trig_data[40] ( PIN trig_data[40] ) + USE SIGNAL ;
    - trig_data[41] ( PIN trig_data[41] ) + USE SIGNAL ;
    - trig_data[42] ( PIN trig_data[42] ) + USE SIGNAL ;
    - trig_data[43] ( PIN trig_data[43] ) + USE SIGNAL ;
    - trig_data[44] ( PIN trig_data[44] ) + USE SIGNAL ;
    - trig_data[45] ( PIN trig_data[45] ) + USE SIGNAL ;
    - trig_data[46] ( PIN trig_data[46] ) + USE SIGNAL ;
    - trig_data[47] ( PIN trig_data[47] ) + USE SIGNAL ;
    - trig_data[48] ( PIN trig_data[48] ) + USE SIGNAL ;
    - trig_data[49] ( PIN trig_data[49] ) + USE SIGNAL ;
    - trig_data[4] ( PIN trig_data[4] ) + USE SIGNAL ;
    - trig_data[50] ( PIN trig_data[50] ) + USE SIGNAL ;
    - trig_data[51] ( PIN trig_data[51] ) + USE SIGNAL ;
    - trig_data[52] ( PIN trig_data[52] ) + USE SIGNAL ;
    - trig_data[53] ( PIN trig_data[53] ) + USE SIGNAL ;
    - trig_data[54] ( PIN trig_data[54] ) + USE SIGNAL ;
    - trig_data[55] ( PIN trig_data[55] ) + USE SIGNAL ;
    - trig_data[56] ( PIN trig_data[56] ) + USE SIGNAL ;
    - trig_data[57] ( PIN trig_data[57] ) + USE SIGNAL ;
    - trig_data[58] ( PIN trig_data[58] ) + USE SIGNAL ;
    - trig_data[59] ( PIN trig_data[59] ) + USE SIGNAL ;
    - trig_data[5] ( PIN trig_data[5] ) + USE SIGNAL ;
    - trig_data[60] ( PIN trig_data[60] ) + USE SIGNAL ;
    - trig_data[61] ( PIN trig_data[61] ) + USE SIGNAL ;
    - trig_data[62] ( PIN trig_data[62] ) + USE SIGNAL ;
    - trig_data[63] ( PIN trig_data[63] ) + USE SIGNAL ;
    - trig_data[6] ( PIN trig_data[6] ) + USE SIGNAL ;
    - trig_data[7] ( PIN trig_data[7] ) + USE SIGNAL ;
    - trig_data[8] ( PIN trig_data[8] ) + USE SIGNAL ;
    - trig_data[9] ( PIN trig_data[9] ) + USE SIGNAL ;
    - trig_ready ( PIN trig_ready ) + USE SIGNAL ;
    - trig_valid ( PIN trig_valid ) + USE SIGNAL ;
END NETS
END DESIGN
