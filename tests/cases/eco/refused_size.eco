# refused: line 3: unknown entry size
# A resize is no metal change.
size spare_c00_nand2x2_0 NAND2x1_ASAP7_75t_L
