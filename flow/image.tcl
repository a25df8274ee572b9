source flow/common.tcl

if {![info exists ::env(IMAGE_DB)]} {
  # PLACEMENT DENSITY
  # Cells are too small to draw at this size, so the placement density map shows them.
  # Supply straps and wires would cover the map and stay hidden.
  read_db $build/3_place.odb
  save_image -width 1000 -display_option {Layers/* false} -display_option {Nets/* false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
} elseif {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK)} {
  # CLOCK TREE
  # The clock nets alone, from the root to the register and macro pins, over the macros: the
  # tree's buffers and gates are too small to draw at this size.
  read_db $::env(IMAGE_DB)
  save_image -width 1000 -display_option {Nets/* false} -display_option {Nets/Clock true} \
    -display_option {Instances/Physical/* false} -display_option {Instances/StdCells/* false} \
    -display_option [list {Instances/StdCells/Clock tree/*} true] $::env(IMAGE)
} else {
  # ROUTED LAYOUT
  # Signal wires and macros, with the supply grid left out so that the routing shows.
  read_db $::env(IMAGE_DB)
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(IMAGE)
}
