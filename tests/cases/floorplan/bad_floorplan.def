# Faults for the floorplan check: u_bank0 lies flat, u_sync sits in the notch, a plain flop lies in
# the halo of u_sb0, smp_data[0] and smp_data[1] are swapped, pkt_in_valid is on the north edge and a
# supply feed is on the notch top edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mouflon_trk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1265920 0 ) ( 1265920 799680 ) ( 2531840 799680 ) ( 2531840 1599360 ) ( 0 1599360 ) ;
COMPONENTS 9 ;
    - u_bank0.g_32x256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 80500 1085280 ) N ;
    - u_bank1.g_32x256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 547860 1085280 ) W ;
    - u_sb0.g_32x512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1015220 1147840 ) FS ;
    - u_sb1.g_32x512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1768240 1147840 ) FS ;
    - u_replica.g_32x512.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 34960 35360 ) N ;
    - u_sync.g_32x256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1400000 100000 ) N ;
    - u_pilot_map.g_8x1024.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 34960 492320 ) N ;
    - u_chan_state.g_32x256.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 530380 492320 ) FS ;
    - u_capture.pin_mark sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1100000 1140000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 960250 1598860 ) N ;
    - smp_mark + NET smp_mark + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 1767090 800480 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 1791010 800480 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 1782730 800480 ) N ;
    - pkt_in_valid + NET pkt_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 -500 ) ( 70 500 ) + FIXED ( 700000 1598860 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met5 ( -1600 -800 ) ( 1600 800 ) + FIXED ( 2000000 801000 ) N ;
END PINS
NETS 5 ;
    - clk_dsp ( PIN clk_dsp ) ( u_capture.pin_mark CLK ) + USE SIGNAL ;
    - smp_mark ( PIN smp_mark ) ( u_capture.pin_mark D ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) + USE SIGNAL ;
    - smp_data[1] ( PIN smp_data[1] ) + USE SIGNAL ;
    - pkt_in_valid ( PIN pkt_in_valid ) + USE SIGNAL ;
END NETS
SPECIALNETS 1 ;
    - VPWR ( PIN VPWR ) + USE POWER ;
END SPECIALNETS
END DESIGN
