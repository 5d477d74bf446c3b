VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ufp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166752 112590 ) ;
ROW ROW_200_2 asap7sc7p5t 37422 56160 N DO 1701 BY 1 STEP 54 0 ;
ROW ROW_201_2 asap7sc7p5t 37422 56430 FS DO 1701 BY 1 STEP 54 0 ;
ROW ROW_400_3 asap7sc7p5t 49950 110160 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 2354 BY 1 STEP 54 0 ;
ROW ROW_400_4 asap7sc7p5t 82026 110160 N DO 48 BY 1 STEP 54 0 ;
ROW ROW_400_5 asap7sc7p5t 97038 110160 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_400_6 asap7sc7p5t 129114 110160 N DO 657 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_fifo_ram.u_fifo0 fakeregfile_64x64 + FIXED ( 39582 82416 ) FN ;
    - u_fifo_ram.u_fifo1 fakeregfile_64x64 + FIXED ( 71658 82416 ) N ;
    - u_fifo_ram.u_fifo2 fakeregfile_64x64 + FIXED ( 86670 82416 ) FN ;
    - u_fifo_ram.u_fifo3 fakeregfile_64x64 + FIXED ( 118746 82416 ) N ;
    - u_replay.u_ram.u_rpl0 fakeram7_256x256 + FIXED ( 2160 2160 ) FN ;
    - u_replay.u_ram.u_rpl1 fakeram7_256x256 + FIXED ( 131328 2160 ) N ;
    - u_response_queue.u_header_ram.u_hdr_hi fakeram7_64x28 + FIXED ( 20790 16176 ) FN ;
    - u_response_queue.u_header_ram.u_hdr_lo fakeram7_64x28 + FIXED ( 2160 16176 ) FN ;
END COMPONENTS
PINS 19 ;
    - ack_seq[0] + NET ack_seq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 88716 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84204 42 ) N ;
    - err_valid + NET err_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 126608 112555 ) N ;
    - mem_clk + NET mem_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81420 112548 ) N ;
    - phy_data[0] + NET phy_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42828 42 ) N ;
    - phy_data[128] + NET phy_data[128] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 127116 42 ) N ;
    - phy_data[60] + NET phy_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 35344 34 ) N ;
    - phy_data[68] + NET phy_data[68] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35340 42 ) N ;
    - phy_valid + NET phy_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90540 42 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51276 112548 ) N ;
    - rd_data[255] + NET rd_data[255] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115404 112548 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 94764 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 97548 ) N ;
    - rsp_header[0] + NET rsp_header[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 100368 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 96396 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 87660 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 780 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 86028 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 166710 88140 ) N ;
END PINS
END DESIGN
