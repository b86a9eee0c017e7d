# refused: line 3: spare_c01_nand2x2_0/A is not on spare_c00_lo
net eco_test
cut spare_c00_lo eco_test spare_c01_nand2x2_0/A
