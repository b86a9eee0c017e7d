set sdc_drivers 0
source constraints/slp_part.sdc
