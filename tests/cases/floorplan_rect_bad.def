VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mseq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 3040000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 3000000 N DO 5174 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
- u_wstage.u_ram\[0\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 30000 2516760 ) N ;
- u_wstage.u_ram\[1\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 780000 2516760 ) N ;
- u_rob.u_ram\[0\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 1560000 2516760 ) FS ;
- u_rob.u_ram\[1\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 2300000 2516760 ) FS ;
- u_rob.u_ram\[2\].u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + PLACED ( 1500000 600000 ) E ;
END COMPONENTS
PINS 6 ;
- ddr_wdata[0] + NET ddr_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -1000 ) ( 70 1000 ) + FIXED ( 2000000 3039000 ) N ;
- ddr_rdata[0] + NET ddr_rdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -1000 ) ( 70 1000 ) + FIXED ( 1000000 3039000 ) N ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met3 ( -1000 -150 ) ( 1000 150 ) + FIXED ( 2399000 2000000 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -1000 ) ( 70 1000 ) + FIXED ( 500000 1000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER met5 ( -70 -1000 ) ( 70 1000 ) + FIXED ( 800000 1000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER met2 ( -70 -1000 ) ( 70 1000 ) + FIXED ( 810000 1000 ) N ;
END PINS
NETS 6 ;
- ddr_wdata[0] ( PIN ddr_wdata[0] ) ;
- ddr_rdata[0] ( PIN ddr_rdata[0] ) ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ;
- m_axis_tdata[0] ( PIN m_axis_tdata[0] ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
