VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bellbird ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154320 154320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 151890 FS DO 2778 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_store.u_bank0.u_macro fakeram_256x128 + FIRM ( 20000 2160 ) N ;
- u_store.u_bank1.u_macro fakeram_256x128 + FIRM ( 36720 2160 ) N ;
- u_store.u_bank2.u_macro fakeram_256x128 + FIRM ( 81720 2160 ) N ;
- u_store.u_bank3.u_macro fakeram_256x128 + FIRM ( 108000 2160 ) FN ;
- u_pool.u_desc0.u_macro fakeram_256x64 + FIRM ( 20000 110160 ) N ;
- u_pool.u_desc1.u_macro fakeram_256x64 + FIRM ( 36720 110160 ) FN ;
- u_retx.u_retx_ram.u_macro fakeram_256x64 + FIRM ( 81720 110160 ) N ;
- u_state.u_config_ram.u_macro fakeram7_256x32 + FIRM ( 98440 110160 ) FN ;
- u_state.u_state_ram.u_macro fakeram_256x128 + PLACED ( 135440 68160 ) N ;
- u_status_fifo.u_fifo_ram.u_macro fakeregfile_64x64 + FIRM ( 115000 124160 ) N ;
- flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 60000 60000 ) N ;
- flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 61000 60000 ) N ;
- flop_c SDFHx1_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
- scan_en_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
- ul_clk + NET ul_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 154320 ) N ;
- tck + NET tck + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
- in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 154320 40000 ) N ;
- gnt_valid + NET gnt_valid + DIRECTION INPUT + USE SIGNAL + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 154320 50000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_c CLK ) ;
- ul_clk ( PIN ul_clk ) ( flop_b CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
- chain_0_1 ( flop_a QN ) ( flop_b SI ) ;
- scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop_c SI ) ;
- scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
- scan_en_buffered ( scan_en_buffer Y ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
END NETS
END DESIGN
