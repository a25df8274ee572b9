source flow/common.tcl

read_db $build/3_place.odb

# Cells are too small to draw at this size, so the placement density map shows them.
# Supply straps and wires would cover the map and stay hidden.
save_image -width 1000 -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE)
