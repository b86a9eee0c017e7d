# The output's credit goes back a cycle later: credit_late in the output FIFO,
# built from cluster c02, 14 um east of u_out_fifo.credit_return.

# CREDIT LATE
# The spare flop takes the old D of credit_return, net9087 out of rebuffer9087,
# which already holds the reset. rebuffer9087 stands 47 um east of credit_return,
# so a flop of cluster c02 keeps the path from m_axis_tready as short as it was;
# from cluster c01, 4 um west of credit_return, it read 2.6 ps less setup at TT.
# The clock is credit_return's own leaf of clk.
net eco_credit_late_n
connect spare_c02_sdfhx1_0/CLK clknet_leaf_31_clk
connect spare_c02_sdfhx1_0/D net9087
connect spare_c02_sdfhx1_0/QN eco_credit_late_n

# CREDIT RETURN
# credit_return now takes credit_late and not rst. net8720 is a leaf of the core's
# reset, out of rebuffer8720, 6 um from the cluster.
net eco_credit_return_d
connect spare_c02_nor2x1_0/A eco_credit_late_n
connect spare_c02_nor2x1_0/B net8720
connect spare_c02_nor2x1_0/Y eco_credit_return_d
cut net9087 eco_credit_return_d u_out_fifo.credit_return$_SDFF_PP0_/D
