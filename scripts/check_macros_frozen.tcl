source scripts/checks.tcl

# SRAM PLACEMENT
# The ECO keeps every macro where revision A placed it: same name, master, location and
# orientation, and no macro added or removed.
proc macro_places {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set places {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  odb::dbDatabase_destroy $db
  return $places
}

set problems {}
foreach name {CHECK_START_DB CHECK_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend problems "$name is not set to a readable database"
  }
}
if {[llength $problems]} {
  result "inputs" $problems
  finish
}

set start [macro_places $::env(CHECK_START_DB)]
set final [macro_places $::env(CHECK_DB)]
set problems {}
if {![dict size $start]} {
  lappend problems "the start database holds no macro"
}
dict for {name place} $start {
  if {![dict exists $final $name]} {
    lappend problems "$name is missing"
  } elseif {[dict get $final $name] ne $place} {
    lappend problems "$name was $place and is [dict get $final $name]"
  }
}
dict for {name place} $final {
  if {![dict exists $start $name]} {
    lappend problems "$name was added"
  }
}
puts "NOTE [dict size $start] macros in the start database, [dict size $final] in the final one"
result "macros frozen" $problems
finish
