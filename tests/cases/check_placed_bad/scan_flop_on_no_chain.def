# check: scan
# One scan flop is on no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
PINS 22 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 820000 360 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 844000 360 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 828000 360 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 836000 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 850000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 852000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 860000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 880000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 862200 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 882200 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 864400 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 884400 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 866600 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 886600 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 868800 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 888800 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 871000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 891000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 873200 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 893200 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 875400 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 895400 360 ) N ;
END PINS
COMPONENTS 17 ;
    - u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 100000 120000 ) N ;
    - u_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 140000 100000 ) N ;
    - scan_out_gate_1 sg13g2_and2_1 + PLACED ( 140000 120000 ) N ;
    - u_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 180000 100000 ) N ;
    - scan_out_gate_2 sg13g2_and2_1 + PLACED ( 180000 120000 ) N ;
    - u_flop_3 sg13g2_sdfrbpq_1 + PLACED ( 220000 100000 ) N ;
    - scan_out_gate_3 sg13g2_and2_1 + PLACED ( 220000 120000 ) N ;
    - u_flop_4 sg13g2_sdfrbpq_1 + PLACED ( 260000 100000 ) N ;
    - scan_out_gate_4 sg13g2_and2_1 + PLACED ( 260000 120000 ) N ;
    - u_flop_5 sg13g2_sdfrbpq_1 + PLACED ( 300000 100000 ) N ;
    - scan_out_gate_5 sg13g2_and2_1 + PLACED ( 300000 120000 ) N ;
    - u_flop_6 sg13g2_sdfrbpq_1 + PLACED ( 340000 100000 ) N ;
    - scan_out_gate_6 sg13g2_and2_1 + PLACED ( 340000 120000 ) N ;
    - u_flop_7 sg13g2_sdfrbpq_1 + PLACED ( 380000 100000 ) N ;
    - scan_out_gate_7 sg13g2_and2_1 + PLACED ( 380000 120000 ) N ;
    - u_flop_loose sg13g2_sdfrbpq_1 + PLACED ( 500000 200000 ) N ;
END COMPONENTS
NETS 29 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SCD ) + USE SIGNAL ;
    - q_0 ( u_flop_0 Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_1 SCD ) + USE SIGNAL ;
    - q_1 ( u_flop_1 Q ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_gate_1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop_2 SCD ) + USE SIGNAL ;
    - q_2 ( u_flop_2 Q ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_gate_2 X ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_flop_3 SCD ) + USE SIGNAL ;
    - q_3 ( u_flop_3 Q ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_gate_3 X ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_flop_4 SCD ) + USE SIGNAL ;
    - q_4 ( u_flop_4 Q ) ( scan_out_gate_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_gate_4 X ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_flop_5 SCD ) + USE SIGNAL ;
    - q_5 ( u_flop_5 Q ) ( scan_out_gate_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_gate_5 X ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_flop_6 SCD ) + USE SIGNAL ;
    - q_6 ( u_flop_6 Q ) ( scan_out_gate_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_gate_6 X ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_flop_7 SCD ) + USE SIGNAL ;
    - q_7 ( u_flop_7 Q ) ( scan_out_gate_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_gate_7 X ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_loose CLK ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) ( u_flop_7 CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ( scan_out_gate_7 B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SCE ) ( u_flop_1 SCE ) ( u_flop_2 SCE ) ( u_flop_3 SCE ) ( u_flop_4 SCE ) ( u_flop_5 SCE ) ( u_flop_6 SCE ) ( u_flop_7 SCE ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
