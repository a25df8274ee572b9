include = ["signoff/rxfft.limits.toml", "signoff/rxfft_common.toml"]
design = "build/revb/design.json"

# Revision B: the continue bit, as an ECO on revision A's routed database. Equivalence is
# proved against the synthesized revision B RTL.
[files]
synth = "build/eco/synth/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "Revision B is a metal-only change on revision A's spare cells: the same cells stand in the same places with the same fill, the clock tree and the pins are untouched, and new wiring runs from V1 to M4 only."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
