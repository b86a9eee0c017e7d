# refused: line 3: unknown entry place
# A move is no metal change.
place spare_c00_nand2x2_0 10.0 10.0
