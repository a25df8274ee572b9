# Writes a copy of a revision B database with one used spare moved by one placement site
# (0.054 um), for sign-off's [frozen] check and the cells_moved goal to fail on.
read_db $::env(MOVE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g*_sdfh_* [$inst getName]] && ![$inst isDoNotTouch]} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && ![string match spare_g*_L [$net getName]]} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
      $inst setPlacementStatus $status
      puts "moved [$inst getName]"
      break
    }
  }
}
write_db $::env(MOVE_OUT)
