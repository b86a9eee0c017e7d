# refused: line 2: VDD is a supply net
connect spare_c00_nand2x2_0/A VDD
