# Written by tests/cases/rect_pins_bad.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mseq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 3040000 ) ;
TRACKS X 230 DO 5217 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 6609 STEP 460 LAYER met2 ;
TRACKS X 340 DO 3529 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 4470 STEP 680 LAYER met3 ;
PINS 47 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -1189790 -800 ) ( 1189790 800 )
        + FIXED ( 1199910 1500000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -1189790 -800 ) ( 1189790 800 )
        + FIXED ( 1199910 1513600 ) N ;
    - ddr_wdata[64] + NET ddr_wdata[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 100050 3039000 ) N ;
    - ddr_wdata[65] + NET ddr_wdata[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 105570 3039000 ) N ;
    - ddr_wdata[0] + NET ddr_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 111090 3039000 ) N ;
    - ddr_wstrb[0] + NET ddr_wstrb[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 116610 3039000 ) N ;
    - ddr_wvalid + NET ddr_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 122130 3039000 ) N ;
    - ddr_wready + NET ddr_wready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 127650 3039000 ) N ;
    - ddr_wlast + NET ddr_wlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 133170 3039000 ) N ;
    - ddr_awvalid + NET ddr_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 138690 3039000 ) N ;
    - ddr_awready + NET ddr_awready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 144210 3039000 ) N ;
    - ddr_bvalid + NET ddr_bvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 149730 3039000 ) N ;
    - ddr_wdata[32] + NET ddr_wdata[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 155250 3039000 ) N ;
    - ddr_arvalid + NET ddr_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 160770 3039000 ) N ;
    - ddr_rvalid + NET ddr_rvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 166290 3039000 ) N ;
    - ddr_rdata[0] + NET ddr_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 171810 3039000 ) N ;
    - ddr_rdata[64] + NET ddr_rdata[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 182850 3039000 ) N ;
    - ddr_rdata[32] + NET ddr_rdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 177330 3039000 ) N ;
    - ddr_rdata[96] + NET ddr_rdata[96] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 188370 3039000 ) N ;
    - ddr_wdata[96] + NET ddr_wdata[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 193890 3039000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1879860 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1884620 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1889380 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1894340 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1898900 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1903660 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1260170 1000 ) N ;
    - m_axis_tuser[0] + NET m_axis_tuser[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1267530 1000 ) N ;
    - m_axis_tuser[1] + NET m_axis_tuser[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1274890 1000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1282250 1000 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1289610 1000 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 1150230 1000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 100050 1000 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 108330 1000 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 116610 1000 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 124890 6000 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 133170 1000 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 141450 1000 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 149730 1000 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 729790 1000 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 750030 1000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 789590 1000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 809370 1000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 829150 1000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 880210 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 888490 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -1000 ) ( 70 1000 )
        + FIXED ( 896770 1000 ) N ;
END PINS
END DESIGN
