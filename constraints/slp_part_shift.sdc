set sdc_mode shift
source constraints/slp_part.sdc
