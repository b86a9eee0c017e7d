# A compare issued with a BIST clear is dropped: clear_hold in the collar, built
# from cluster c09, 7 um north-east of the compare flops.

# CLEAR HOLD
# D is bist_clr_q and not rst_sync: u_control._0162_ is the QN of
# u_control.bist_clr_q and net2 the true reset out of rebuffer2. The clock is the
# compare flops' own leaf of clk.
net eco_clear_hold_d
net eco_clear_hold_n
connect spare_c09_nor2x1_0/A u_control._0162_
connect spare_c09_nor2x1_0/B net2
connect spare_c09_nor2x1_0/Y eco_clear_hold_d
connect spare_c09_sdfhx1_0/CLK clknet_leaf_108_clk
connect spare_c09_sdfhx1_0/D eco_clear_hold_d
connect spare_c09_sdfhx1_0/QN eco_clear_hold_n

# QUEUE COMPARE
# u_collar._0005_ is the QN of u_collar.compare_queue. Its scan load keeps the old
# net.
net eco_compare_queue
net eco_compare_queue_kept_n
connect spare_c09_invx2_0/A u_collar._0005_
connect spare_c09_invx2_0/Y eco_compare_queue
connect spare_c09_nand2x2_0/A eco_compare_queue
connect spare_c09_nand2x2_0/B eco_clear_hold_n
connect spare_c09_nand2x2_0/Y eco_compare_queue_kept_n
cut u_collar._0005_ eco_compare_queue_kept_n u_collar._0427_/A2 u_collar._0427_/A3

# CHANNEL COMPARE
# u_collar._0006_ is the QN of u_collar.compare_chan, read by both channel macros'
# fail bits. Its scan load keeps the old net.
net eco_compare_chan
net eco_compare_chan_kept_n
connect spare_c09_invx2_1/A u_collar._0006_
connect spare_c09_invx2_1/Y eco_compare_chan
connect spare_c09_nand2x2_1/A eco_compare_chan
connect spare_c09_nand2x2_1/B eco_clear_hold_n
connect spare_c09_nand2x2_1/Y eco_compare_chan_kept_n
cut u_collar._0006_ eco_compare_chan_kept_n u_collar._0479_/A2 u_collar._0426_/A2
