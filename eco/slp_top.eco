# The output's credit goes back a cycle later: credit_late in the output FIFO,
# built from cluster c16, 4 um south-east of u_out_fifo.credit_return.

# CREDIT LATE
# The spare flop takes the old D of credit_return, net28700, which already holds
# the reset. The clock is credit_return's own leaf of clk.
net eco_credit_late_n
connect spare_c16_sdfhx1_0/CLK clknet_leaf_79_clk
connect spare_c16_sdfhx1_0/D net28700
connect spare_c16_sdfhx1_0/QN eco_credit_late_n

# CREDIT RETURN
# credit_return now takes credit_late and not rst. net25167 is a leaf of the core's
# reset, out of load_slew25172, 7 um from the cluster.
net eco_credit_return_d
connect spare_c16_nor2x1_0/A eco_credit_late_n
connect spare_c16_nor2x1_0/B net25167
connect spare_c16_nor2x1_0/Y eco_credit_return_d
cut net28700 eco_credit_return_d u_out_fifo.credit_return$_SDFF_PP0_/D
