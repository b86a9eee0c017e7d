# refused: line 3: spare_c00_tielo/L is no load
net eco_test
cut spare_c00_lo eco_test spare_c00_tielo/L
