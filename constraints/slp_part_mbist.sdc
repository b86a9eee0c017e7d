set sdc_mode mbist
source constraints/slp_part.sdc
