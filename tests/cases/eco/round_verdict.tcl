# ------------------------------------------------------------------
# round_verdict.tcl
# Loop verdict of the timing ECO on one round log
# ------------------------------------------------------------------
# ECO_ROUND_LOG names the log and ECO_ROUND its round. The verdict is
# the one that the loop of flow/eco_timing.tcl takes.

source flow/eco_repair.tcl

# ECO_ROUND_LAST is the loop's last round (4 in flow/eco_timing.tcl).
set round $::env(ECO_ROUND)
if {[catch {round_figures $::env(ECO_ROUND_LOG) $round} figures]} {
    puts "ROUND FAIL $figures"
    exit 1
}
lassign $figures over setup hold
set verdict [round_verdict $round $::env(ECO_ROUND_LAST) $over $setup $hold]
puts "ROUND $round $verdict: $over pins over their slew limit, setup $setup ns, hold $hold ns"
if {$verdict eq "fails"} {
    exit 1
}
