VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;
COMPONENTS 6 ;
- u_pad_in sg13g2_IOPadIn + FIXED ( 200000 140000 ) N ;
- IO_BOND_u_pad_in bondpad_70x70 + FIXED ( 205000 70000 ) N ;
- u_pad_out sg13g2_IOPadOut16mA + FIXED ( 400000 140000 ) N ;
- IO_BOND_u_pad_out bondpad_70x70 + FIXED ( 405000 70000 ) N ;
- u_in_buf sg13g2_buf_2 + PLACED ( 240000 400000 ) N ;
- u_out_buf sg13g2_buf_2 + PLACED ( 440000 400000 ) N ;
END COMPONENTS
PINS 4 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( 0 0 ) ( 70000 70000 ) + FIXED ( 205000 70000 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( 0 0 ) ( 70000 70000 ) + FIXED ( 405000 70000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
- VDD ( u_in_buf VDD ) ( u_out_buf VDD ) + USE POWER
  + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 100000 500000 ) ( 700000 500000 ) ;
- VSS ( u_in_buf VSS ) ( u_out_buf VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 600000 350000 ) ( 600000 700000 ) ;
END SPECIALNETS
NETS 5 ;
- data_in ( PIN data_in ) ( u_pad_in pad ) ( IO_BOND_u_pad_in pad ) + USE SIGNAL ;
- pad_in ( u_pad_in p2c ) ( u_in_buf A ) + USE SIGNAL
  + ROUTED Metal2 ( 240000 320000 ) ( 240000 401000 ) ;
- core_mid ( u_in_buf X ) ( u_out_buf A ) + USE SIGNAL
  + ROUTED Metal2 ( 242000 401000 ) ( 242000 420000 ) Via2_XX
    NEW Metal3 ( 242000 420000 ) ( 440500 420000 ) Via2_XX
    NEW Metal2 ( 440500 420000 ) ( 440500 401000 ) ;
- pad_out ( u_out_buf X ) ( u_pad_out c2p ) + USE SIGNAL
  + ROUTED Metal2 ( 442000 401000 ) ( 442000 360000 )
    NEW Metal3 ( 442000 360000 ) ( 440000 360000 )
    NEW Metal2 ( 440000 360000 ) ( 440000 320000 ) ;
- data_out ( PIN data_out ) ( u_pad_out pad ) ( IO_BOND_u_pad_out pad ) + USE SIGNAL ;
END NETS
END DESIGN
