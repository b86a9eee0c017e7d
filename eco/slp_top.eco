# A returned credit is counted a cycle later: credit_late in the sequencer, built
# from cluster c01, 4 um west of u_out_fifo.credit_return, so that credit_return
# and the path into it keep their cells and wires.

# CREDIT LATE
# D is credit_return and not rst: u_out_fifo._1615_ is credit_return's QN and
# net27005 a leaf of the core's reset, out of load_slew27026, 5 um from the
# cluster. The clock is credit_return's own leaf of clk.
net eco_credit_late_d
net eco_credit_late_n
connect spare_c01_nor2x1_0/A u_out_fifo._1615_
connect spare_c01_nor2x1_0/B net27005
connect spare_c01_nor2x1_0/Y eco_credit_late_d
connect spare_c01_sdfhx1_0/CLK clknet_leaf_31_clk
connect spare_c01_sdfhx1_0/D eco_credit_late_d
connect spare_c01_sdfhx1_0/QN eco_credit_late_n

# COUNT
# u_out_fifo._2564_ inverts credit_return's QN into the sequencer's count logic.
# It now inverts credit_late's QN. The scan load, hold14749, keeps the old net.
cut u_out_fifo._1615_ eco_credit_late_n u_out_fifo._2564_/A
