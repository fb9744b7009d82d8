eco_timing: round 3, 2 cells added or changed, 4 nets to route again
eco: 0 router violations after eco_timing_drc_3
Found 7 unannotated drivers.
Found 0 partially unannotated drivers.

eco_timing: extracted, after round 3
worst slack max 0.13
worst slack min 0.01
tns max 0.00
eco_timing: unrounded slack setup 0.12951 ns, hold 0.012 ns
eco_timing: round 3, 0 pins over their slew limit
