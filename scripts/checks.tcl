set passed 0
set failed 0

proc result {name problems} {
  global passed failed
  if {[llength $problems]} {
    incr failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
  } else {
    incr passed
    puts "PASS $name"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

proc die_polygon {block} {
  set polygon {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[list [$point x] [$point y]] ne [lindex $polygon 0]} {
      lappend polygon [list [$point x] [$point y]]
    }
  }
  return $polygon
}

proc inside_polygon {x y polygon} {
  set inside 0
  set count [llength $polygon]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $polygon $index] x_a y_a
    lassign [lindex $polygon [expr {($index + 1) % $count}]] x_b y_b
    if {($y_a > $y) != ($y_b > $y) && $x < ($x_b - $x_a) * double($y - $y_a) / ($y_b - $y_a) + $x_a} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
