# refused: spare input spare_c00_nand2x2_0/A is left open
disconnect spare_c00_nand2x2_0/A
