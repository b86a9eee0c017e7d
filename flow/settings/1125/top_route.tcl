# THRESHOLD VOLTAGE
# Setup repair at the grade's period left the top with 34.41% SLVT cells against the
# limit of 32% (top_1125_signoff_1), with 86.8 ps of setup to spare. After routing,
# the SLVT cells with the most slack take their LVT twins down to 30%.
set slvt_share_aim 30
