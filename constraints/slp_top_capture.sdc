set sdc_mode capture
source constraints/slp_top.sdc
