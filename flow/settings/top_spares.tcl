set spare_suffix _ASAP7_75t_L
set spare_cells {NAND2x2 NOR2x1 INVx2 BUFx2 BUFx4 AOI21x1 OAI21x1 XOR2x2 XNOR2x2 SDFHx1}
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1
set band_pitch 18.0            ;# um along the band
set channel_clusters 3         ;# in each channel, north and south of the band

# REGIONS FROM THE FLOORPLAN
# The band between the two rows of partitions, and the channels between the
# partitions of each row.
set core [$block getCoreArea]
set south {}
set north {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} { lappend north $edges } else { lappend south $edges }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]
set band_yl [lindex [lindex $south 0] 3]
set band_yh [lindex [lindex $north 0] 1]
set spare_regions [list [list $core_xl $band_yl $core_xh $band_yh \
  [expr {int(ceil(($core_xh - $core_xl) / $band_pitch))}] 1]]
foreach row [list $south $north] yl [list $core_yl $band_yh] yh [list $band_yl $core_yh] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend spare_regions [list [lindex $left 2] $yl [lindex $right 0] $yh 1 $channel_clusters]
  }
}
