VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 337014 67500 ) ;
COMPONENTS 23 ;
    - clkbuf_leaf_109_clk_core BUFx6f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 176148 50760 ) N ;
    - clkbuf_leaf_9_clk_core BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 20790 30510 ) FS ;
    - u_input.input_stage_key\[131\]$_DFFE_PP_ SDFHx2_ASAP7_75t_L + PLACED ( 175122 39420 ) N ;
    - u_input.input_stage_key\[132\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 173772 39420 ) FN ;
    - u_pass_controller.gen_counter\[13\].u_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 17496 29160 ) N ;
    - u_pass_controller.gen_counter\[52\].u_clock_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 17928 27540 ) N ;
    - spare_a_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 21006 31050 ) FS ;
    - spare_a_tie_hi TIEHIx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 21276 31050 ) FS ;
    - spare_a_0 NAND2xp5_ASAP7_75t_L + SOURCE DIST + FIXED ( 21546 31050 ) FS ;
    - spare_a_1 NOR2xp33_ASAP7_75t_L + SOURCE DIST + FIXED ( 21870 31050 ) FS ;
    - spare_a_2 INVx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 22194 31050 ) FS ;
    - spare_a_3 SDFHx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 22464 31050 ) FS ;
    - spare_a_4 ICGx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 23922 31050 ) FS ;
    - spare_a_5 DFFASRHQNx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 24948 31050 ) FS ;
    - spare_b_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 176256 51300 ) N ;
    - spare_b_tie_hi TIEHIx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 176526 51300 ) N ;
    - spare_b_0 NAND2xp5_ASAP7_75t_L + SOURCE DIST + FIXED ( 176796 51300 ) N ;
    - spare_b_1 NOR2xp33_ASAP7_75t_L + SOURCE DIST + FIXED ( 177120 51300 ) N ;
    - spare_b_2 INVx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 177444 51300 ) N ;
    - spare_b_3 SDFHx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 177714 51300 ) N ;
    - spare_b_4 DFFASRHQNx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 179172 51300 ) N ;
    - spare_b_5 ICGx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 180630 51300 ) N ;
    - spare_b_6 INVx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 181656 51300 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_a_lo ( spare_a_tie_lo L ) ( spare_a_0 A ) ( spare_a_0 B ) ( spare_a_1 A ) ( spare_a_1 B ) ( spare_a_2 A ) ( spare_a_3 D ) ( spare_a_3 SE ) ( spare_a_3 SI ) ( spare_a_4 CLK ) ( spare_a_4 ENA ) ( spare_a_4 SE ) ( spare_a_5 D ) + USE SIGNAL ;
    - spare_a_hi ( spare_a_tie_hi H ) ( spare_a_5 RESETN ) ( spare_a_5 SETN ) + USE SIGNAL ;
    - spare_b_lo ( spare_b_tie_lo L ) ( spare_b_0 A ) ( spare_b_0 B ) ( spare_b_1 A ) ( spare_b_1 B ) ( spare_b_2 A ) ( spare_b_3 D ) ( spare_b_3 SE ) ( spare_b_3 SI ) ( spare_b_4 D ) ( spare_b_5 CLK ) ( spare_b_5 ENA ) ( spare_b_5 SE ) ( spare_b_6 A ) + USE SIGNAL ;
    - spare_b_hi ( spare_b_tie_hi H ) ( spare_b_4 RESETN ) ( spare_b_4 SETN ) + USE SIGNAL ;
    - clknet_leaf_9_clk_core ( clkbuf_leaf_9_clk_core Y ) ( u_pass_controller.gen_counter\[52\].u_clock_gate.u_icg CLK ) ( spare_a_3 CLK ) ( spare_a_5 CLK ) ( u_pass_controller.gen_counter\[13\].u_clock_gate.u_icg CLK ) + USE CLOCK ;
    - clknet_leaf_109_clk_core ( clkbuf_leaf_109_clk_core Y ) ( u_input.input_stage_key\[132\]$_DFFE_PP_ CLK ) ( spare_b_3 CLK ) ( spare_b_4 CLK ) ( u_input.input_stage_key\[131\]$_DFFE_PP_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
