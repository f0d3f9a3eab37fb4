# Outline fixed at RTL freeze: 3,577 sites by 859 rows, derived in the specification
set die_width 193.158
set die_height 231.930
set core_margin 1.08

# Monitor keep-out in the north-west corner, as shares of the die
set keepout_width_share 0.4
set keepout_height_share 0.25
