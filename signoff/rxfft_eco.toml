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
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["u_ramp.load_phi*"]
reason = "Revision B adds one register, load_phi, on an existing leaf of the ramp's clock branch. The clock tree's own cells and places are unchanged."

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 200
