# A small pau_top written by hand, placed and stitched like the real one: four 32.4 um tiles, the macros, ten scan flops on five chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pau_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178200 135000 ) ;
ROW ROW_SOUTH asap7sc7p5t 1080 1080 N DO 3260 BY 352 STEP 54 270 ;
ROW ROW_WEST asap7sc7p5t 1080 96120 N DO 960 BY 140 STEP 54 270 ;
COMPONENTS 37 ;
    - g_tile\[0\].u_tile pau_tile + FIXED ( 10800 97200 ) N ;
    - g_tile\[1\].u_tile pau_tile + FIXED ( 54000 21600 ) N ;
    - g_tile\[2\].u_tile pau_tile + FIXED ( 97200 21600 ) FN ;
    - g_tile\[3\].u_tile pau_tile + FIXED ( 140400 21600 ) N ;
    - u_halo.u_halo_a.u_macro fakeram_256x64 + FIXED ( 10800 2160 ) FN ;
    - u_halo.u_halo_b.u_macro fakeram_256x64 + FIXED ( 10800 48600 ) FN ;
    - u_import.g_bank\[0\].u_bank.u_ram_xy.u_macro fakeregfile_128x64 + FIXED ( 64800 56160 ) FN ;
    - u_import.g_bank\[0\].u_bank.u_ram_zc.u_macro fakeregfile_128x64 + FIXED ( 83960 56160 ) N ;
    - u_import.g_bank\[1\].u_bank.u_ram_xy.u_macro fakeregfile_128x64 + FIXED ( 92320 56160 ) FN ;
    - u_import.g_bank\[1\].u_bank.u_ram_zc.u_macro fakeregfile_128x64 + FIXED ( 111480 56160 ) N ;
    - u_import.g_bank\[2\].u_bank.u_ram_xy.u_macro fakeregfile_128x64 + FIXED ( 119840 56160 ) FN ;
    - u_import.g_bank\[2\].u_bank.u_ram_zc.u_macro fakeregfile_128x64 + FIXED ( 139000 56160 ) N ;
    - u_import.g_bank\[3\].u_bank.u_ram_xy.u_macro fakeregfile_128x64 + FIXED ( 147360 56160 ) FN ;
    - u_import.g_bank\[3\].u_bank.u_ram_zc.u_macro fakeregfile_128x64 + FIXED ( 166520 56160 ) N ;
    - input0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 10800 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 11070 ) FS ;
    - input2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 11340 ) N ;
    - input3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 11610 ) FS ;
    - output0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 8100 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 8370 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 8640 ) N ;
    - output3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 8910 ) FS ;
    - g_port\[0\].u_force.armed_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 151200 16200 ) N ;
    - g_port\[0\].u_force.count_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 153360 16200 ) N ;
    - g_port\[1\].u_force.armed_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 151200 16470 ) FS ;
    - g_port\[1\].u_force.count_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 153360 16470 ) FS ;
    - g_port\[2\].u_force.armed_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 151200 16740 ) N ;
    - g_port\[2\].u_force.count_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 153360 16740 ) N ;
    - g_port\[3\].u_force.armed_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 151200 17010 ) FS ;
    - g_port\[3\].u_force.count_q\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 153360 17010 ) FS ;
    - u_regs.cutoff_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 99900 ) N ;
    - u_regs.cutoff_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 99900 ) N ;
    - clkbuf_0_clk_reg BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 99630 ) FS ;
    - u_reset.u_reg_sync.u_sync.sync_stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 100170 ) FS ;
    - u_reset.u_reg_sync.u_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 100170 ) FS ;
    - u_reset.u_core_sync.u_sync.sync_stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 13500 ) N ;
    - u_reset.u_core_sync.u_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 13500 ) N ;
END COMPONENTS
PINS 13 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 60004 192 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 99708 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 12108 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 10908 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 11196 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 11484 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 11772 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 100092 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 8220 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 8508 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 8796 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 9084 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + FIXED ( 192 100380 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M2 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M3 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M4 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M5 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M6 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M7 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M8 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - LAYER M9 RECT ( 54000 97200 ) ( 178200 135000 ) ;
    - PLACEMENT RECT ( 54000 97200 ) ( 178200 135000 ) ;
END BLOCKAGES
NETS 45 ;
    - clk_core ( PIN clk_core ) ( g_tile\[0\].u_tile clk_core ) ( g_tile\[1\].u_tile clk_core )
      ( g_tile\[2\].u_tile clk_core ) ( g_tile\[3\].u_tile clk_core )
      ( g_port\[0\].u_force.armed_seen$_SDFF_PP0_ CLK ) ( g_port\[0\].u_force.count_q\[0\]$_SDFFE_PP0P_ CLK )
      ( g_port\[1\].u_force.armed_seen$_SDFF_PP0_ CLK ) ( g_port\[1\].u_force.count_q\[0\]$_SDFFE_PP0P_ CLK )
      ( g_port\[2\].u_force.armed_seen$_SDFF_PP0_ CLK ) ( g_port\[2\].u_force.count_q\[0\]$_SDFFE_PP0P_ CLK )
      ( g_port\[3\].u_force.armed_seen$_SDFF_PP0_ CLK ) ( g_port\[3\].u_force.count_q\[0\]$_SDFFE_PP0P_ CLK )
      ( u_reset.u_core_sync.u_sync.sync_stage1$_DFF_P_ CLK ) ( u_reset.u_core_sync.u_sync.q$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( clkbuf_0_clk_reg A ) + USE SIGNAL ;
    - clknet_0_clk_reg ( clkbuf_0_clk_reg Y ) ( u_regs.cutoff_q\[0\]$_DFFE_PP_ CLK ) ( u_regs.cutoff_q\[1\]$_DFFE_PP_ CLK )
      ( u_reset.u_reg_sync.u_sync.sync_stage1$_DFF_P_ CLK ) ( u_reset.u_reg_sync.u_sync.q$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en )
      ( g_port\[0\].u_force.armed_seen$_SDFF_PP0_ SE ) ( g_port\[0\].u_force.count_q\[0\]$_SDFFE_PP0P_ SE )
      ( g_port\[1\].u_force.armed_seen$_SDFF_PP0_ SE ) ( g_port\[1\].u_force.count_q\[0\]$_SDFFE_PP0P_ SE )
      ( g_port\[2\].u_force.armed_seen$_SDFF_PP0_ SE ) ( g_port\[2\].u_force.count_q\[0\]$_SDFFE_PP0P_ SE )
      ( g_port\[3\].u_force.armed_seen$_SDFF_PP0_ SE ) ( g_port\[3\].u_force.count_q\[0\]$_SDFFE_PP0P_ SE )
      ( u_regs.cutoff_q\[0\]$_DFFE_PP_ SE ) ( u_regs.cutoff_q\[1\]$_DFFE_PP_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input0 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( input1 A ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( input2 A ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( input3 A ) + USE SIGNAL ;
    - net0 ( input0 Y ) ( g_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( g_tile\[0\].u_tile scan_in[1] ) + USE SIGNAL ;
    - net2 ( input2 Y ) ( g_tile\[0\].u_tile scan_in[2] ) + USE SIGNAL ;
    - net3 ( input3 Y ) ( g_tile\[0\].u_tile scan_in[3] ) + USE SIGNAL ;
    - scan_link\[12\] ( g_tile\[1\].u_tile scan_in[0] ) ( g_tile\[0\].u_tile scan_out[0] ) + USE SIGNAL ;
    - scan_link\[13\] ( g_tile\[1\].u_tile scan_in[1] ) ( g_tile\[0\].u_tile scan_out[1] ) + USE SIGNAL ;
    - scan_link\[14\] ( g_tile\[1\].u_tile scan_in[2] ) ( g_tile\[0\].u_tile scan_out[2] ) + USE SIGNAL ;
    - scan_link\[15\] ( g_tile\[1\].u_tile scan_in[3] ) ( g_tile\[0\].u_tile scan_out[3] ) + USE SIGNAL ;
    - scan_link\[8\] ( g_tile\[2\].u_tile scan_in[0] ) ( g_tile\[1\].u_tile scan_out[0] ) + USE SIGNAL ;
    - scan_link\[9\] ( g_tile\[2\].u_tile scan_in[1] ) ( g_tile\[1\].u_tile scan_out[1] ) + USE SIGNAL ;
    - scan_link\[10\] ( g_tile\[2\].u_tile scan_in[2] ) ( g_tile\[1\].u_tile scan_out[2] ) + USE SIGNAL ;
    - scan_link\[11\] ( g_tile\[2\].u_tile scan_in[3] ) ( g_tile\[1\].u_tile scan_out[3] ) + USE SIGNAL ;
    - scan_link\[4\] ( g_tile\[3\].u_tile scan_in[0] ) ( g_tile\[2\].u_tile scan_out[0] ) + USE SIGNAL ;
    - scan_link\[5\] ( g_tile\[3\].u_tile scan_in[1] ) ( g_tile\[2\].u_tile scan_out[1] ) + USE SIGNAL ;
    - scan_link\[6\] ( g_tile\[3\].u_tile scan_in[2] ) ( g_tile\[2\].u_tile scan_out[2] ) + USE SIGNAL ;
    - scan_link\[7\] ( g_tile\[3\].u_tile scan_in[3] ) ( g_tile\[2\].u_tile scan_out[3] ) + USE SIGNAL ;
    - net20 ( g_tile\[3\].u_tile scan_out[0] ) ( g_port\[0\].u_force.armed_seen$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - net21 ( g_tile\[3\].u_tile scan_out[1] ) ( g_port\[1\].u_force.armed_seen$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - net22 ( g_tile\[3\].u_tile scan_out[2] ) ( g_port\[2\].u_force.armed_seen$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - net23 ( g_tile\[3\].u_tile scan_out[3] ) ( g_port\[3\].u_force.armed_seen$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - g_port\[0\].u_force.armed_seen$_SDFF_PP0__scan ( g_port\[0\].u_force.armed_seen$_SDFF_PP0_ QN ) ( g_port\[0\].u_force.count_q\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - g_port\[1\].u_force.armed_seen$_SDFF_PP0__scan ( g_port\[1\].u_force.armed_seen$_SDFF_PP0_ QN ) ( g_port\[1\].u_force.count_q\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - g_port\[2\].u_force.armed_seen$_SDFF_PP0__scan ( g_port\[2\].u_force.armed_seen$_SDFF_PP0_ QN ) ( g_port\[2\].u_force.count_q\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - g_port\[3\].u_force.armed_seen$_SDFF_PP0__scan ( g_port\[3\].u_force.armed_seen$_SDFF_PP0_ QN ) ( g_port\[3\].u_force.count_q\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - net30 ( g_port\[0\].u_force.count_q\[0\]$_SDFFE_PP0P_ QN ) ( output0 A ) + USE SIGNAL ;
    - net31 ( g_port\[1\].u_force.count_q\[0\]$_SDFFE_PP0P_ QN ) ( output1 A ) + USE SIGNAL ;
    - net32 ( g_port\[2\].u_force.count_q\[0\]$_SDFFE_PP0P_ QN ) ( output2 A ) + USE SIGNAL ;
    - net33 ( g_port\[3\].u_force.count_q\[0\]$_SDFFE_PP0P_ QN ) ( output3 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( output0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( output1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( output2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( output3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_regs.cutoff_q\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_regs.cutoff_q\[0\]$_DFFE_PP__scan ( u_regs.cutoff_q\[0\]$_DFFE_PP_ QN ) ( u_regs.cutoff_q\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_regs.cutoff_q\[1\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - u_reset.u_reg_sync.u_sync.sync_stage1 ( u_reset.u_reg_sync.u_sync.sync_stage1$_DFF_P_ QN ) ( u_reset.u_reg_sync.u_sync.q$_DFF_P_ D ) + USE SIGNAL ;
    - u_reset.u_core_sync.u_sync.sync_stage1 ( u_reset.u_core_sync.u_sync.sync_stage1$_DFF_P_ QN ) ( u_reset.u_core_sync.u_sync.q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
