# Floorplan that breaks its targets: a die of 1.595:1, bank 3 unturned, bank 5 with a reserved
# met4 track through its pin band, no reserved-track blockages, a met4
# supply strap on a reserved track, a flop without scan, a padded flop
# abutted, pins on the wrong edges and layers, a west input register 400 um
# from its pin and a scan chain whose ends are 2,100 um from its pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mallet_pie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3159280 1980160 ) ;
ROW ROW_0 unithd 4600 5440 N DO 6848 BY 1 STEP 460 0 ;
ROW ROW_723 unithd 4600 1972000 FS DO 6848 BY 1 STEP 460 0 ;
TRACKS X 460 DO 3434 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 2152 STEP 920 LAYER met4 ;
COMPONENTS 10 ;
    - g_bank\[0\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 587070 97400 ) FW ;
    - g_bank\[1\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1102270 97400 ) W ;
    - g_bank\[2\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 587070 1180700 ) E ;
    - g_bank\[3\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1102270 1180700 ) N ;
    - g_bank\[4\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1639550 97400 ) FW ;
    - g_bank\[5\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2153000 97400 ) W ;
    - g_bank\[6\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1639550 1180700 ) E ;
    - g_bank\[7\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2154750 1180700 ) FE ;
    - u_plain sky130_fd_sc_hd__dfxtp_1 + PLACED ( 301760 900320 ) N ;
    - u_scan sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 309120 900320 ) N ;
END COMPONENTS
PINS 6 ;
    - fe_sync_valid + NET fe_sync_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 3158780 990080 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1575500 1979660 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + FIXED ( 1580000 800 ) N ;
    - fe_photon_valid[0] + NET fe_photon_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 990080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1581940 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -500 ) ( 150 500 )
        + FIXED ( 1592060 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 1575500 5440 ) ( 1575500 1974720 ) ;
END SPECIALNETS
NETS 3 ;
    - fe_photon_valid[0] ( PIN fe_photon_valid[0] ) ( u_scan D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan Q ) + USE SIGNAL ;
END NETS
END DESIGN
