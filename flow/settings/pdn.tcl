# Rails on the cell rows
set rail_width 0.018

# Straps: layer width spacing pitch offset, as VDD and VSS pairs. M8 carries no signals, so it runs at half the
# M9 pitch. No M7 strap is then more than about 5 um from M8, which the register files need.
set straps {
  M5 0.120 0.072 5.40 1.50
  M6 0.288 0.096 10.80 2.70
  M7 0.544 0.200 10.80 4.05
  M8 1.600 1.000 10.80 5.40
  M9 1.600 1.000 21.60 5.40
}

# Cut pitches that keep the stacked via arrays at the deck's spacing (V6, V7 and V8)
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Macro grids stop short of the rows that the macro stage cut: left bottom right top
set macro_grid_halo {1.08 0.54 1.08 0.54}

# Register files draw about three times the banks' current per area (7.4 mW over 281 um2 each, run ir-1), too much
# for the one core M5 strap and the M6 straps every 10.8 um that cross each of them. They get their own straps.
set dense_grid_masters {fakeregfile_128x64}
set dense_grid_straps {
  M5 0.120 0.072 2.16 0.84
  M6 0.288 0.096 5.40 3.25
}
