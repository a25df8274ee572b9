Runs
====

One row for each run that decided something. Timing is setup at SS with ideal clocks until the clock tree is built. Hold, overflow and DRC are given once the stage that measures them has run.

=======  ==========  ==================  =========  ============  =======  ========  ===  =========  ==================================
commit   record      stage reached       WNS        TNS           hold     overflow  DRC  cell area  result
=======  ==========  ==================  =========  ============  =======  ========  ===  =========  ==================================
762c611  sizing      synthesis           n/a        n/a           n/a      n/a       n/a  n/a        63,865 cells with NUM_CMUL = 2
89d2982  placement   detailed placement  +6.4 ps    0             n/a      n/a       n/a  8,891 um2  13 macros, third table removed
7787022  placement   detailed placement  +16.2 ps   0             n/a      n/a       n/a  8,996 um2  14 macros, 52.5% over the notch
7787022  ramp_loop   synthesis           +373.4 ps  n/a           n/a      n/a       n/a  n/a        loop only, first version +185.9
853f560  clock_tree  clock tree          -259.1 ps  -14,431.6 ps  n/a      n/a       n/a  n/a        port budgets still on ideal clocks
853f560  clock_tree  clock tree          +1.8 ps    0             +4.6 ps  n/a       n/a  n/a        4,603 hold buffers
853f560  clock_tree  global route        +1.7 ps    0             +5.0 ps  0         n/a  n/a        442 more hold buffers
=======  ==========  ==================  =========  ============  =======  ========  ===  =========  ==================================

Records: ``sizing.rst``, ``clock_tree.rst``, ``placement.rst``, ``ramp_loop.rst``, ``ramp_lockstep.rst``, ``model_checks.rst`` and ``flow_checks.rst``. Cell area is with scan flops, before the clock tree.
