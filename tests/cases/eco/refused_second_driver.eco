# refused: line 3: spare_c00_lo has a driver already
# The tie net is driven by its tie cell.
connect spare_c00_invx2_0/Y spare_c00_lo
