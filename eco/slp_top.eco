# The output's credit goes back a cycle later: credit_late in the output FIFO,
# built from cluster c15, 5 um west of u_out_fifo.credit_return.

# CREDIT LATE
# The spare flop takes the old D of credit_return, u_out_fifo._2502_, which
# already holds the reset. The clock is credit_return's own leaf of clk.
net eco_credit_late_n
connect spare_c15_sdfhx1_0/CLK clknet_leaf_95_clk
connect spare_c15_sdfhx1_0/D u_out_fifo._2502_
connect spare_c15_sdfhx1_0/QN eco_credit_late_n

# CREDIT RETURN
# credit_return now takes credit_late and not rst. net19709 is a leaf of the core's
# reset, out of load_slew19717, 5 um from the cluster.
net eco_credit_return_d
connect spare_c15_nor2x1_0/A eco_credit_late_n
connect spare_c15_nor2x1_0/B net19709
connect spare_c15_nor2x1_0/Y eco_credit_return_d
cut u_out_fifo._2502_ eco_credit_return_d u_out_fifo.credit_return$_SDFF_PP0_/D
