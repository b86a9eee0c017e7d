set sdc_mode func
source constraints/slp_top.sdc
