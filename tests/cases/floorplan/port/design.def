# A small sms_port that meets the floorplan and scan targets: two chains across port_clk and core_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sms_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;

ROW row_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 80 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 80 BY 1 STEP 54 0 ;

TRACKS X 12 DO 90 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 45 STEP 48 LAYER M5 ;

COMPONENTS 15 ;
  - u_link_rx.rx_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
  - u_link_rx.rx_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 1350 1890 ) FS ;
  - scan_lockup_0_0 DLLx1_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
  - u_link_tx.tx_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
  - u_link_tx.tx_last_reg SDFHx1_ASAP7_75t_R + PLACED ( 1350 1620 ) N ;
  - scan_lockup_1_0 DLLx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
  - u_ingress.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
  - u_ingress.count_reg SDFHx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
  - u_port_regs.cfg_sel_reg SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
  - u_egress.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
  - u_egress.count_reg SDFHx1_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
  - u_core_reset_sync.stage1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
  - u_core_reset_sync.stage2_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
  - u_ingress_fifo.u_write_pointer_sync.stage1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
  - u_ingress_fifo.u_write_pointer_sync.stage2_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
END COMPONENTS

PINS 22 ;
  - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 2412 0 ) N ;
  - port_rst_n + NET port_rst_n + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 588 2160 ) N ;
  - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 1212 2160 ) N ;
  - tx_valid + NET n_tx_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 1788 2160 ) N ;
  - wr_data[0] + NET n_count + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 300 0 ) N ;
  - rd_data[0] + NET rd_data[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 492 0 ) N ;
  - wr_data[64] + NET n_egress_state + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 924 0 ) N ;
  - rd_data[64] + NET rd_data[64] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 1116 0 ) N ;
  - wr_req + NET n_state + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 1500 0 ) N ;
  - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 1692 0 ) N ;
  - cfg_sel + NET cfg_sel + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 2124 0 ) N ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 2508 0 ) N ;
  - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 2700 0 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 2892 0 ) N ;
  - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 3084 0 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 3324 0 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 3516 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 3708 0 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 3900 0 ) N ;
  - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 924 2160 ) N ;
  - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 -60 ) ( 12 0 ) + PLACED ( 1500 2160 ) N ;
  - wr_dest[0] + NET wr_dest[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 60 ) + PLACED ( 1308 0 ) N ;
END PINS

NETS 31 ;
  - port_clk ( PIN port_clk ) ( u_link_rx.rx_valid_reg CLK ) ( u_link_rx.rx_last_reg CLK )
    ( u_link_tx.tx_valid_reg CLK ) ( u_link_tx.tx_last_reg CLK ) ( scan_lockup_0_0 CLK ) ( scan_lockup_1_0 CLK ) ;
  - core_clk ( PIN core_clk ) ( u_ingress.state_reg CLK ) ( u_ingress.count_reg CLK )
    ( u_port_regs.cfg_sel_reg CLK ) ( u_egress.state_reg CLK ) ( u_egress.count_reg CLK )
    ( u_core_reset_sync.stage1_reg CLK ) ( u_core_reset_sync.stage2_reg CLK )
    ( u_ingress_fifo.u_write_pointer_sync.stage1_reg CLK ) ( u_ingress_fifo.u_write_pointer_sync.stage2_reg CLK ) ;
  - scan_en ( PIN scan_en ) ( u_link_rx.rx_valid_reg SE ) ( u_link_rx.rx_last_reg SE ) ( u_link_tx.tx_valid_reg SE )
    ( u_link_tx.tx_last_reg SE ) ( u_ingress.state_reg SE ) ( u_ingress.count_reg SE ) ( u_port_regs.cfg_sel_reg SE )
    ( u_egress.state_reg SE ) ( u_egress.count_reg SE ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_link_rx.rx_valid_reg SI ) ;
  - n_rx_valid ( u_link_rx.rx_valid_reg QN ) ( u_link_rx.rx_last_reg SI ) ( u_ingress.state_reg D ) ;
  - n_rx_last ( u_link_rx.rx_last_reg QN ) ( scan_lockup_0_0 D ) ( u_ingress.count_reg D ) ;
  - scan_lockup_0_0_q ( scan_lockup_0_0 Q ) ( u_ingress.state_reg SI ) ;
  - n_state ( u_ingress.state_reg QN ) ( u_ingress.count_reg SI ) ( PIN wr_req ) ;
  - n_count ( u_ingress.count_reg QN ) ( u_port_regs.cfg_sel_reg SI ) ( PIN wr_data[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_port_regs.cfg_sel_reg QN ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( u_link_tx.tx_valid_reg SI ) ;
  - n_tx_valid ( u_link_tx.tx_valid_reg QN ) ( u_link_tx.tx_last_reg SI ) ( PIN tx_valid ) ;
  - n_tx_last ( u_link_tx.tx_last_reg QN ) ( scan_lockup_1_0 D ) ( u_ingress_fifo.u_write_pointer_sync.stage1_reg D ) ;
  - scan_lockup_1_0_q ( scan_lockup_1_0 Q ) ( u_egress.state_reg SI ) ;
  - n_egress_state ( u_egress.state_reg QN ) ( u_egress.count_reg SI ) ( PIN wr_data[64] ) ;
  - scan_out[1] ( PIN scan_out[1] ) ( u_egress.count_reg QN ) ;
  - core_rst_n ( PIN core_rst_n ) ( u_core_reset_sync.stage1_reg D ) ;
  - n_reset_stage1 ( u_core_reset_sync.stage1_reg QN ) ( u_core_reset_sync.stage2_reg D ) ;
  - n_reset_stage2 ( u_core_reset_sync.stage2_reg QN ) ( u_port_regs.cfg_sel_reg D ) ;
  - n_pointer_stage1 ( u_ingress_fifo.u_write_pointer_sync.stage1_reg QN ) ( u_ingress_fifo.u_write_pointer_sync.stage2_reg D ) ;
  - n_pointer_stage2 ( u_ingress_fifo.u_write_pointer_sync.stage2_reg QN ) ( u_egress.state_reg D ) ( u_egress.count_reg D ) ;
  - rx_data[0] ( PIN rx_data[0] ) ( u_link_rx.rx_valid_reg D ) ;
  - rx_valid ( PIN rx_valid ) ( u_link_rx.rx_last_reg D ) ;
  - port_rst_n ( PIN port_rst_n ) ( u_link_tx.tx_valid_reg D ) ;
  - rd_valid ( PIN rd_valid ) ( u_link_tx.tx_last_reg D ) ;
  - tx_data[0] ( PIN tx_data[0] ) ;
  - rd_data[0] ( PIN rd_data[0] ) ;
  - rd_data[64] ( PIN rd_data[64] ) ;
  - cfg_sel ( PIN cfg_sel ) ;
  - scan_mode ( PIN scan_mode ) ;
  - wr_dest[0] ( PIN wr_dest[0] ) ;
END NETS

END DESIGN
