# expect: outline at the frozen size
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 355266 222480 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 1795 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 2160 112860 N DO 5989 BY 1 STEP 54 0 ;
ROW ROW_735_2 asap7sc7p5t 20196 200610 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 1795 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_desc_table.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 123930 2160 ) FN ;
    - u_desc_table.g_bank\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 146016 2160 ) N ;
    - u_desc_table.g_bank\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 164916 2160 ) FN ;
    - u_desc_table.g_bank\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 187056 2160 ) N ;
    - u_egress_fifo.g_slice\[0\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 303426 84240 ) FN ;
    - u_egress_fifo.g_slice\[1\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 303426 56160 ) FN ;
    - u_egress_fifo.g_slice\[2\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 303426 28080 ) FN ;
    - u_egress_fifo.g_slice\[3\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 317196 84240 ) N ;
    - u_egress_fifo.g_slice\[4\].u_ram.u_macro fakeregfile_64x64 + FIXED ( 317196 56160 ) N ;
    - u_page_link.u_ram.u_macro fakeram7_256x32 + FIXED ( 113400 2160 ) N ;
    - u_qp_table.g_bank\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 99630 2160 ) FN ;
    - u_qp_table.g_bank\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 99630 36720 ) FN ;
    - u_store.g_pair\[0\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 25056 116640 ) N ;
    - u_store.g_pair\[0\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 2916 116640 ) FN ;
    - u_store.g_pair\[1\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 65448 116640 ) N ;
    - u_store.g_pair\[1\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 43362 116640 ) FN ;
    - u_store.g_pair\[2\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 105894 116640 ) N ;
    - u_store.g_pair\[2\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 83754 116640 ) FN ;
    - u_store.g_pair\[3\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 146340 116640 ) N ;
    - u_store.g_pair\[3\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 124200 116640 ) FN ;
    - u_store.g_pair\[4\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 186732 116640 ) N ;
    - u_store.g_pair\[4\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 164646 116640 ) FN ;
    - u_store.g_pair\[5\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 227178 116640 ) N ;
    - u_store.g_pair\[5\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 205038 116640 ) FN ;
    - u_store.g_pair\[6\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 267624 116640 ) N ;
    - u_store.g_pair\[6\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 245484 116640 ) FN ;
    - u_store.g_pair\[7\].u_bank_hi.u_macro fakeram_256x128 + FIXED ( 308016 116640 ) N ;
    - u_store.g_pair\[7\].u_bank_lo.u_macro fakeram_256x128 + FIXED ( 285930 116640 ) FN ;
END COMPONENTS
PINS 21 ;
    - ack_data[0] + NET ack_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95628 42 ) N ;
    - ack_data[10] + NET ack_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97500 42 ) N ;
    - ack_data[11] + NET ack_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 97452 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14124 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14076 42 ) N ;
    - dma_clk + NET dma_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14028 42 ) N ;
    - dma_rst_n + NET dma_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13980 42 ) N ;
    - eg_abort + NET eg_abort + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 327684 22476 ) N ;
    - eg_mgmt + NET eg_mgmt + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 327684 23340 ) N ;
    - eg_tdata[0] + NET eg_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 327684 27516 ) N ;
    - in_cfg + NET in_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 66828 ) N ;
    - in_haddr[0] + NET in_haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 57420 ) N ;
    - in_haddr[10] + NET in_haddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63996 ) N ;
    - mac_clk + NET mac_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13932 42 ) N ;
    - mac_rst_n + NET mac_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13884 42 ) N ;
    - rf_data[0] + NET rf_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 229836 42 ) N ;
    - rf_data[100] + NET rf_data[100] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 229404 42 ) N ;
    - rf_data[101] + NET rf_data[101] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 213756 42 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13836 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14172 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14220 42 ) N ;
END PINS
BLOCKAGES 15 ;
    - PLACEMENT RECT ( 20392 116640 ) ( 24300 200640 ) ;
    - PLACEMENT RECT ( 60838 116640 ) ( 64692 200640 ) ;
    - PLACEMENT RECT ( 101230 116640 ) ( 105138 200640 ) ;
    - PLACEMENT RECT ( 108746 2160 ) ( 112644 44160 ) ;
    - PLACEMENT RECT ( 108746 2160 ) ( 112644 70320 ) ;
    - PLACEMENT RECT ( 141406 2160 ) ( 145260 86160 ) ;
    - PLACEMENT RECT ( 141676 116640 ) ( 145584 200640 ) ;
    - PLACEMENT RECT ( 182122 116640 ) ( 185976 200640 ) ;
    - PLACEMENT RECT ( 182392 2160 ) ( 186300 86160 ) ;
    - PLACEMENT RECT ( 222514 116640 ) ( 226422 200640 ) ;
    - PLACEMENT RECT ( 262960 116640 ) ( 266868 200640 ) ;
    - PLACEMENT RECT ( 303406 116640 ) ( 307260 200640 ) ;
    - PLACEMENT RECT ( 312542 28080 ) ( 313946 56080 ) ;
    - PLACEMENT RECT ( 312542 56160 ) ( 316440 84160 ) ;
    - PLACEMENT RECT ( 312542 84240 ) ( 316440 112240 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7560 2160 ) ( 7560 200880 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 9600 ) ( 325566 9600 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 10160 2160 ) ( 10160 200880 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 12200 ) ( 325566 12200 ) ;
END SPECIALNETS
END DESIGN
