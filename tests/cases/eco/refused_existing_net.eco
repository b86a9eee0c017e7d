# refused: line 2: net spare_c00_lo exists
net spare_c00_lo
