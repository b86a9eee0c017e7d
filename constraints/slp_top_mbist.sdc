set sdc_mode mbist
source constraints/slp_top.sdc
