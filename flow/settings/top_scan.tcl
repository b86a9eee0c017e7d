set part_master slp_part
set chain_count 128
set part_chain_count 16
set chain_limit 300
set lockup_cell DLLx1_ASAP7_75t_L
set lockup_cell_high DHLx1_ASAP7_75t_L
set scan_stripe 2.7                    ;# the band is low, so its stripes are too
set sync_first_stage {\.stage1($|\$|\\?\[)}   ;# as slp_sync names its flops
set sync_second_stage {.stage2\1}
set chain_end_buffer BUFx2_ASAP7_75t_L
set scan_group_major 1                 ;# a piece is cut into chains group by group
