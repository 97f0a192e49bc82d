# lane floorplan with its pins on the west edge, behind the banks; check_floorplan must refuse it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65934 122040 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1201 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 540 121230 FS DO 1201 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank0 fakeregfile_64x64 + FIXED ( 540 2160 ) FN ;
    - bank1 fakeregfile_64x64 + FIXED ( 540 32400 ) FN ;
    - bank2 fakeregfile_64x64 + FIXED ( 540 62640 ) FN ;
    - bank3 fakeregfile_64x64 + FIXED ( 540 92880 ) FN ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 30024 60750 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 61020 ) N ;
    - dn_data[0] + NET dn_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 10020 ) N ;
    - up_data[0] + NET up_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 10116 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ;
    - dn_data[0] ( PIN dn_data[0] ) ;
    - up_data[0] ( PIN up_data[0] ) ;
END NETS
END DESIGN
