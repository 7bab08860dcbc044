# Lane settings with signals routed up to M7, one layer too many
set core_margin 0.54
set buffer_master fakeram_256x128
set twiddle_master fakeram7_256x32
set coef_master fakeram7_128x64
set macro_halo 2.0
set min_tapped_row 14.0
set max_layer M7
set grid_pin_layer M6
set scan_chains 4
set scan_clock core_clk
