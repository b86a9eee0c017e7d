# A compare issued with a BIST clear is dropped: clear_hold in the collar, built
# from cluster c08, 8 um east of the compare flops.

# CLEAR HOLD
# D is bist_clr_q and not rst_sync: _03868_ is the QN of u_control.bist_clr_q and
# net2 the true reset out of rebuffer2. The clock is the nearest leaf of clk.
net eco_clear_hold_d
net eco_clear_hold_n
connect spare_c08_nor2x1_0/A _03868_
connect spare_c08_nor2x1_0/B net2
connect spare_c08_nor2x1_0/Y eco_clear_hold_d
connect spare_c08_sdfhx1_0/CLK clknet_leaf_158_clk
connect spare_c08_sdfhx1_0/D eco_clear_hold_d
connect spare_c08_sdfhx1_0/QN eco_clear_hold_n

# QUEUE COMPARE
# _03870_ is the QN of u_collar.compare_queue. Its scan load keeps the old net.
net eco_compare_queue
net eco_compare_queue_kept_n
connect spare_c08_invx2_0/A _03870_
connect spare_c08_invx2_0/Y eco_compare_queue
connect spare_c08_nand2x2_0/A eco_compare_queue
connect spare_c08_nand2x2_0/B eco_clear_hold_n
connect spare_c08_nand2x2_0/Y eco_compare_queue_kept_n
cut _03870_ eco_compare_queue_kept_n _19440_/B2

# CHANNEL COMPARE
# _03871_ is the QN of u_collar.compare_chan, read by both channel macros' fail bits.
net eco_compare_chan
net eco_compare_chan_kept_n
connect spare_c08_invx2_1/A _03871_
connect spare_c08_invx2_1/Y eco_compare_chan
connect spare_c08_nand2x2_1/A eco_compare_chan
connect spare_c08_nand2x2_1/B eco_clear_hold_n
connect spare_c08_nand2x2_1/Y eco_compare_chan_kept_n
cut _03871_ eco_compare_chan_kept_n _19508_/B2 _19572_/B2
