# Written by make_def.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sms_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504000 270000 ) ;

ROW row_0 asap7sc7p5t 0 90000 N DO 9333 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 100000 N DO 9333 BY 1 STEP 54 0 ;

TRACKS X 9 DO 14000 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 7500 STEP 36 LAYER M3 ;
TRACKS X 9 DO 14000 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 5625 STEP 48 LAYER M4 ;
TRACKS X 12 DO 10500 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 5625 STEP 48 LAYER M5 ;

COMPONENTS 30 ;
  - u_port0 sms_port + FIXED ( 0 210000 ) N + HALO 1000 1000 1000 1000 ;
  - u_port1 sms_port + FIXED ( 128000 210000 ) N + HALO 1000 1000 1000 1000 ;
  - u_port2 sms_port + FIXED ( 256000 210000 ) N + HALO 1000 1000 1000 1000 ;
  - u_port3 sms_port + FIXED ( 384000 210000 ) N + HALO 1000 1000 1000 1000 ;
  - u_port4 sms_port + FIXED ( 0 24 ) FS + HALO 1000 1000 1000 1000 ;
  - u_port5 sms_port + FIXED ( 128000 24 ) FS + HALO 1000 1000 1000 1000 ;
  - u_port6 sms_port + FIXED ( 256000 24 ) FS + HALO 1000 1000 1000 1000 ;
  - u_port7 sms_port + FIXED ( 384000 24 ) FS + HALO 1000 1000 1000 1000 ;
  - u_bank0.u_ram fakeram_256x64 + FIXED ( 10000 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank1.u_ram fakeram_256x64 + FIXED ( 36720 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank2.u_ram fakeram_256x64 + FIXED ( 63440 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank3.u_ram fakeram_256x64 + FIXED ( 90160 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank4.u_ram fakeram_256x64 + FIXED ( 138000 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank5.u_ram fakeram_256x64 + FIXED ( 164720 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank6.u_ram fakeram_256x64 + FIXED ( 191440 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank7.u_ram fakeram_256x64 + FIXED ( 218160 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank8.u_ram fakeram_256x64 + FIXED ( 266000 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank9.u_ram fakeram_256x64 + FIXED ( 292720 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank10.u_ram fakeram_256x64 + FIXED ( 319440 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank11.u_ram fakeram_256x64 + FIXED ( 346160 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank12.u_ram fakeram_256x64 + FIXED ( 394000 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank13.u_ram fakeram_256x64 + FIXED ( 420720 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank14.u_ram fakeram_256x64 + FIXED ( 447440 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_bank15.u_ram fakeram_256x64 + FIXED ( 474160 114000 ) N + HALO 1000 1000 1000 1000 ;
  - u_queue_ram.u_ram fakeregfile_64x64 + FIXED ( 246000 121008 ) N + HALO 1000 1000 1000 1000 ;
  - u_reg_port.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 90000 ) N ;
  - scan_lockup_16_0 DLLx1_ASAP7_75t_R + PLACED ( 22000 90000 ) N ;
  - u_reg_port.core_request_reg SDFHx1_ASAP7_75t_R + PLACED ( 24000 90000 ) N ;
  - u_slot_arbiter.write_slot_reg SDFHx1_ASAP7_75t_R + PLACED ( 250000 100000 ) N ;
  - u_slot_arbiter.read_slot_reg SDFHx1_ASAP7_75t_R + PLACED ( 253000 100000 ) N ;
END COMPONENTS

PINS 67 ;
  - port0_clk + NET port0_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 5004 270000 ) N ;
  - port0_rx_valid + NET port0_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 9996 270000 ) N ;
  - port0_tx_valid + NET port0_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 14988 270000 ) N ;
  - port1_clk + NET port1_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 133020 270000 ) N ;
  - port1_rx_valid + NET port1_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 138012 270000 ) N ;
  - port1_tx_valid + NET port1_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 143004 270000 ) N ;
  - port2_clk + NET port2_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 260988 270000 ) N ;
  - port2_rx_valid + NET port2_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 265980 270000 ) N ;
  - port2_tx_valid + NET port2_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 271020 270000 ) N ;
  - port3_clk + NET port3_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 389004 270000 ) N ;
  - port3_rx_valid + NET port3_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 393996 270000 ) N ;
  - port3_tx_valid + NET port3_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 398988 270000 ) N ;
  - port4_clk + NET port4_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 5004 0 ) N ;
  - port4_rx_valid + NET port4_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 9996 0 ) N ;
  - port4_tx_valid + NET port4_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 14988 0 ) N ;
  - port5_clk + NET port5_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 133020 0 ) N ;
  - port5_rx_valid + NET port5_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 138012 0 ) N ;
  - port5_tx_valid + NET port5_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 143004 0 ) N ;
  - port6_clk + NET port6_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 260988 0 ) N ;
  - port6_rx_valid + NET port6_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 265980 0 ) N ;
  - port6_tx_valid + NET port6_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 271020 0 ) N ;
  - port7_clk + NET port7_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 389004 0 ) N ;
  - port7_rx_valid + NET port7_rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 393996 0 ) N ;
  - port7_tx_valid + NET port7_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 398988 0 ) N ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 252012 270000 ) N ;
  - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 69996 ) N ;
  - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 73020 ) N ;
  - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 75996 ) N ;
  - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 79020 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 81996 ) N ;
  - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 85020 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 87996 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 91020 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 93996 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 97020 ) N ;
  - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 99996 ) N ;
  - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 103020 ) N ;
  - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 105996 ) N ;
  - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 109020 ) N ;
  - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 111996 ) N ;
  - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 115020 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 117996 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 121020 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 123996 ) N ;
  - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 127020 ) N ;
  - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 129996 ) N ;
  - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 133020 ) N ;
  - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 135996 ) N ;
  - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 139020 ) N ;
  - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 141996 ) N ;
  - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 60 12 ) + PLACED ( 0 145020 ) N ;
  - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 69996 ) N ;
  - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 73020 ) N ;
  - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 75996 ) N ;
  - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 79020 ) N ;
  - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 81996 ) N ;
  - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 85020 ) N ;
  - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 87996 ) N ;
  - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 91020 ) N ;
  - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 93996 ) N ;
  - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 97020 ) N ;
  - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 99996 ) N ;
  - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 103020 ) N ;
  - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 105996 ) N ;
  - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 109020 ) N ;
  - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 111996 ) N ;
  - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( -60 -12 ) ( 0 12 ) + PLACED ( 504000 115020 ) N ;
END PINS

NETS 70 ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_port0 scan_in[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_port0 scan_out[0] ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( u_port0 scan_in[1] ) ;
  - scan_out[1] ( PIN scan_out[1] ) ( u_port0 scan_out[1] ) ;
  - scan_in[2] ( PIN scan_in[2] ) ( u_port1 scan_in[0] ) ;
  - scan_out[2] ( PIN scan_out[2] ) ( u_port1 scan_out[0] ) ;
  - scan_in[3] ( PIN scan_in[3] ) ( u_port1 scan_in[1] ) ;
  - scan_out[3] ( PIN scan_out[3] ) ( u_port1 scan_out[1] ) ;
  - scan_in[4] ( PIN scan_in[4] ) ( u_port2 scan_in[0] ) ;
  - scan_out[4] ( PIN scan_out[4] ) ( u_port2 scan_out[0] ) ;
  - scan_in[5] ( PIN scan_in[5] ) ( u_port2 scan_in[1] ) ;
  - scan_out[5] ( PIN scan_out[5] ) ( u_port2 scan_out[1] ) ;
  - scan_in[6] ( PIN scan_in[6] ) ( u_port3 scan_in[0] ) ;
  - scan_out[6] ( PIN scan_out[6] ) ( u_port3 scan_out[0] ) ;
  - scan_in[7] ( PIN scan_in[7] ) ( u_port3 scan_in[1] ) ;
  - scan_out[7] ( PIN scan_out[7] ) ( u_port3 scan_out[1] ) ;
  - scan_in[8] ( PIN scan_in[8] ) ( u_port4 scan_in[0] ) ;
  - scan_out[8] ( PIN scan_out[8] ) ( u_port4 scan_out[0] ) ;
  - scan_in[9] ( PIN scan_in[9] ) ( u_port4 scan_in[1] ) ;
  - scan_out[9] ( PIN scan_out[9] ) ( u_port4 scan_out[1] ) ;
  - scan_in[10] ( PIN scan_in[10] ) ( u_port5 scan_in[0] ) ;
  - scan_out[10] ( PIN scan_out[10] ) ( u_port5 scan_out[0] ) ;
  - scan_in[11] ( PIN scan_in[11] ) ( u_port5 scan_in[1] ) ;
  - scan_out[11] ( PIN scan_out[11] ) ( u_port5 scan_out[1] ) ;
  - scan_in[12] ( PIN scan_in[12] ) ( u_port6 scan_in[0] ) ;
  - scan_out[12] ( PIN scan_out[12] ) ( u_port6 scan_out[0] ) ;
  - scan_in[13] ( PIN scan_in[13] ) ( u_port6 scan_in[1] ) ;
  - scan_out[13] ( PIN scan_out[13] ) ( u_port6 scan_out[1] ) ;
  - scan_in[14] ( PIN scan_in[14] ) ( u_port7 scan_in[0] ) ;
  - scan_out[14] ( PIN scan_out[14] ) ( u_port7 scan_out[0] ) ;
  - scan_in[15] ( PIN scan_in[15] ) ( u_port7 scan_in[1] ) ;
  - scan_out[15] ( PIN scan_out[15] ) ( u_port7 scan_out[1] ) ;
  - cfg_clk ( PIN cfg_clk ) ( u_reg_port.request_reg CLK ) ( scan_lockup_16_0 CLK ) ;
  - core_clk ( PIN core_clk ) ( u_reg_port.core_request_reg CLK ) ( u_slot_arbiter.write_slot_reg CLK ) ( u_slot_arbiter.read_slot_reg CLK ) ;
  - scan_en ( PIN scan_en ) ( u_reg_port.request_reg SE ) ( u_reg_port.core_request_reg SE ) ( u_slot_arbiter.write_slot_reg SE ) ( u_slot_arbiter.read_slot_reg SE ) ;
  - scan_in[16] ( PIN scan_in[16] ) ( u_reg_port.request_reg SI ) ;
  - n_request ( u_reg_port.request_reg QN ) ( scan_lockup_16_0 D ) ( u_reg_port.core_request_reg D ) ;
  - scan_lockup_16_0_q ( scan_lockup_16_0 Q ) ( u_reg_port.core_request_reg SI ) ;
  - scan_out[16] ( PIN scan_out[16] ) ( u_reg_port.core_request_reg QN ) ;
  - scan_in[17] ( PIN scan_in[17] ) ( u_slot_arbiter.write_slot_reg SI ) ;
  - n_write_slot ( u_slot_arbiter.write_slot_reg QN ) ( u_slot_arbiter.read_slot_reg SI ) ( u_slot_arbiter.read_slot_reg D ) ;
  - scan_out[17] ( PIN scan_out[17] ) ( u_slot_arbiter.read_slot_reg QN ) ( u_slot_arbiter.write_slot_reg D ) ;
  - cfg_req ( PIN cfg_req ) ( u_reg_port.request_reg D ) ;
  - cfg_ack ( PIN cfg_ack ) ;
  - scan_clk ( PIN scan_clk ) ;
  - scan_mode ( PIN scan_mode ) ;
  - port0_clk ( PIN port0_clk ) ;
  - port0_rx_valid ( PIN port0_rx_valid ) ;
  - port0_tx_valid ( PIN port0_tx_valid ) ;
  - port1_clk ( PIN port1_clk ) ;
  - port1_rx_valid ( PIN port1_rx_valid ) ;
  - port1_tx_valid ( PIN port1_tx_valid ) ;
  - port2_clk ( PIN port2_clk ) ;
  - port2_rx_valid ( PIN port2_rx_valid ) ;
  - port2_tx_valid ( PIN port2_tx_valid ) ;
  - port3_clk ( PIN port3_clk ) ;
  - port3_rx_valid ( PIN port3_rx_valid ) ;
  - port3_tx_valid ( PIN port3_tx_valid ) ;
  - port4_clk ( PIN port4_clk ) ;
  - port4_rx_valid ( PIN port4_rx_valid ) ;
  - port4_tx_valid ( PIN port4_tx_valid ) ;
  - port5_clk ( PIN port5_clk ) ;
  - port5_rx_valid ( PIN port5_rx_valid ) ;
  - port5_tx_valid ( PIN port5_tx_valid ) ;
  - port6_clk ( PIN port6_clk ) ;
  - port6_rx_valid ( PIN port6_rx_valid ) ;
  - port6_tx_valid ( PIN port6_tx_valid ) ;
  - port7_clk ( PIN port7_clk ) ;
  - port7_rx_valid ( PIN port7_rx_valid ) ;
  - port7_tx_valid ( PIN port7_tx_valid ) ;
END NETS

END DESIGN
