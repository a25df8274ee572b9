# Writes a copy of a database with its first macro moved by 1 um, for the macro check to fail on.
read_db $::env(MOVE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 1000}] [lindex $location 1]
    $inst setPlacementStatus $status
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(MOVE_OUT)
