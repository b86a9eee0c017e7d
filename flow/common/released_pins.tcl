# Places every signal pin of the block where the released pin list has it, so that
# a new netlist keeps the pins and their order. The list is the one that
# scripts/pin_order.py writes from a final DEF (doc/pins). It gives centres to the
# nanometre, so each shape is rebuilt from the die edge that it touches.
proc place_released_pins {pin_list} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set stream [open $pin_list]
  set placed {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} { continue }
    lassign [split $line ,] edge order pin direction use layer_name x y width height shapes
    if {$use ne "signal"} { continue }
    if {$shapes != 1} { error "$pin_list: $pin has $shapes shapes" }
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "$pin_list: $pin is no port of the design" }
    if {[llength [$bterm getBPins]]} { error "$pin has a pin already" }
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set width [expr {round($width * $dbu)}]
    set height [expr {round($height * $dbu)}]
    set left [expr {$x - $width / 2}]
    set bottom [expr {$y - $height / 2}]
    switch $edge {
      S { set bottom [$die yMin] }
      N { set bottom [expr {[$die yMax] - $height}] }
      W { set left [$die xMin] }
      E { set left [expr {[$die xMax] - $width}] }
      default { error "$pin_list: $pin is on no edge ($edge)" }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
    $bpin setPlacementStatus FIRM
    dict set placed $pin 1
  }
  close $stream
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {![dict exists $placed [$bterm getName]]} { error "$pin_list has no pin for port [$bterm getName]" }
  }
  puts "Pins placed from $pin_list: [dict size $placed]"
}
