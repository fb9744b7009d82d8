# Cases of the sign-off summary

Inputs of `scripts/signoff_summary.sh`, written for `make signoff-summary-bad`. Each
folder holds a `verdict` line and a `results` list as `make signoff` leaves them in
build/signoff/checks.

| Case | Content | Summary must |
|---|---|---|
| pass | the verdict line of a whole sign-off that passed, every own check 0 | pass |
| open | SIGNOFF OPEN | fail |
| partial | SIGNOFF PARTIAL | fail |
| own_fail | SIGNOFF PASS, one own check exited 2 | fail |
| bad_line | SIGNOFF PASS, one results line without a status | fail |
| no_verdict | no verdict file | fail |
