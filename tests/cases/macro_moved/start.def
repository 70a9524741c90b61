VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114048 313200 ) ;
COMPONENTS 4 ;
    - g_lane\[0\].u_lane.u_miss_table.u_macro fakeregfile_64x64 + FIXED ( 568 158640 ) FN ;
    - u_edge_buffer.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 14900 251904 ) FN ;
    - u_edge_buffer.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 65898 251904 ) N ;
    - u_edge_buffer.write_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 74034 244890 ) FS ;
END COMPONENTS
END DESIGN
