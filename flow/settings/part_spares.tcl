set spare_suffix _ASAP7_75t_L
set spare_cells {NAND2x2 NAND2x2 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 BUFx4 AOI21x1 OAI21x1 XOR2x2 XOR2x2
  XNOR2x2 SDFHx1}
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1

# A 5 x 5 grid over the core, the reserved third at the pin edge included.
set core [$block getCoreArea]
set spare_regions [list [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] 5 5]]
