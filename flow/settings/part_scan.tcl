set chain_count 16
set chain_limit 300
set lockup_cell DLLx1_ASAP7_75t_L
set lockup_cell_high DHLx1_ASAP7_75t_L
set scan_stripe 5.4                    ;# height of the bands that chains snake through
set sync_first_stage {\.stage1($|\$|\\?\[)}   ;# as slp_sync names its flops
set sync_second_stage {.stage2\1}
set chain_end_buffer BUFx2_ASAP7_75t_L
set scan_group_major 0
