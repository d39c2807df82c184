# Top placement with the first two south pins swapped
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 745146 364770 ) ;
COMPONENTS 12 ;
    - u_slice0 l2_slice + FIXED ( 5508 85050 ) N ;
    - u_slice1 l2_slice + FIXED ( 191538 85050 ) N ;
    - u_slice2 l2_slice + FIXED ( 377568 85050 ) N ;
    - u_slice3 l2_slice + FIXED ( 563598 85050 ) N ;
    - u_slice4 l2_slice + FIXED ( 5508 227070 ) N ;
    - u_slice5 l2_slice + FIXED ( 191538 227070 ) N ;
    - u_slice6 l2_slice + FIXED ( 377568 227070 ) N ;
    - u_slice7 l2_slice + FIXED ( 563598 227070 ) N ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 300024 40230 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 310014 40230 ) N ;
    - apb_flop SDFHx1_ASAP7_75t_L + PLACED ( 600048 20250 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 320004 40230 ) N ;
END COMPONENTS
PINS 11 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 100020 500 ) N ;
    - core0_req_ready + NET core0_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 50004 500 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 600012 500 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 600396 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 372012 364270 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 372396 364270 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 372780 364270 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 373164 364270 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 373548 364270 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 373932 364270 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -500 ) ( 12 500 )
        + FIXED ( 374316 364270 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( apb_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) ( apb_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_0_1 ( first_flop QN ) ( second_flop SI ) ( second_flop D ) + USE SIGNAL ;
    - chain_0_2 ( second_flop QN ) ( scan_out_buffer A ) ( first_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( apb_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( apb_flop QN ) ( apb_flop D ) + USE SIGNAL ;
    - core0_req_valid ( PIN core0_req_valid ) + USE SIGNAL ;
    - core0_req_ready ( PIN core0_req_ready ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - presetn ( PIN presetn ) + USE SIGNAL ;
END NETS
END DESIGN
