# Setup slack that repair on the placement aims for, in ps
set setup_margin 0

# Largest share of SLVT cells among the standard cells
set slvt_share_limit 0.35
