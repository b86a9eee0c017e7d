# The output's credit goes back a cycle later: credit_late in the output FIFO,
# built from cluster c01, 6 um west of u_out_fifo.credit_return.

# CREDIT LATE
# The spare flop takes the old D of credit_return, net9087 out of rebuffer9087,
# which already holds the reset. The clock is credit_return's own leaf of clk.
net eco_credit_late_n
connect spare_c01_sdfhx1_0/CLK clknet_leaf_31_clk
connect spare_c01_sdfhx1_0/D net9087
connect spare_c01_sdfhx1_0/QN eco_credit_late_n

# CREDIT RETURN
# credit_return now takes credit_late and not rst. net27005 is a leaf of the core's
# reset, out of load_slew27026, 5 um from the cluster.
net eco_credit_return_d
connect spare_c01_nor2x1_0/A eco_credit_late_n
connect spare_c01_nor2x1_0/B net27005
connect spare_c01_nor2x1_0/Y eco_credit_return_d
cut net9087 eco_credit_return_d u_out_fifo.credit_return$_SDFF_PP0_/D
