# The register file's supply pins run on M4 to 0.048 um from its left edge, outside its M4 obstruction,
# and its signal pins sit between them, so every way into those pins breaks the wide-metal spacing. Its
# M4 obstruction is therefore taken over the pin strip too, as the SRAM's own abstract has it: master and layer.
set covered_pin_strips {fakeregfile_128x64 M4}

# Share of each signal layer's tracks that global routing leaves for detailed routing, as at placement
set routing_adjustment 0.25

# Repair on the global routes, in ps
set setup_margin 0
set hold_margin 5

# Fill without decap, whose metal can come too close to wires laid before it
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
