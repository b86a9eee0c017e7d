foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)

# About a thousand pixels across, whatever the level.
set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / 1000.0}] $::env(PICTURE)
