# Outline
set utilization 0.53
set aspect_ratio 1.2
set core_margin 1.08

# Monitor keep-out in the north-west corner, as shares of the die
set keepout_width_share 0.4
set keepout_height_share 0.25
