# Masters
set bank_master fakeram_256x64
set register_file_master fakeregfile_128x64

# Correlation banks, north-east, with a strip for the issue pins' registers along the east edge
set bank_channel 8.0
set bank_row_gap 4.32
set issue_strip 10.0

# Hop-buffer register files, south-west
set register_file_channel 8.0
set register_file_west_gap 8.0
set register_file_pair_gap 3.24

# Room between macros and rows
set macro_halo_x 1.08
set macro_halo_y 0.54
set row_min_width 2.0

# Channel logic may fill half of a channel, so that the pins keep room for their wires
set channel_density 50

# Taps
set tap_distance 25
