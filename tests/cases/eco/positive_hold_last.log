eco_timing: round 4, 2 cells added or changed, 4 nets to route again
eco: 0 router violations after eco_timing_drc_4
Found 7 unannotated drivers.
Found 0 partially unannotated drivers.

eco_timing: extracted, after round 4
worst slack max 0.13
worst slack min 0.00
tns max 0.00
eco_timing: unrounded slack setup 0.12951 ns, hold 0.004 ns
eco_timing: round 4, 0 pins over their slew limit
