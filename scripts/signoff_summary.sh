#!/bin/sh
# ------------------------------------------------------------------
# signoff_summary.sh
# Summary of make signoff: the sign-off verdict and each own check
# ------------------------------------------------------------------
# Usage: signoff_summary.sh RESULTS_DIR
#
# RESULTS_DIR holds 'verdict', the sign-off's last verdict line, and
# 'results', one line 'NAME STATUS' for each own check. The summary
# passes only when the verdict line starts with the words SIGNOFF PASS
# and every listed check exited 0. A missing or empty file, a line that
# is not 'NAME STATUS' or any other verdict fails.

dir=$1
if [ -z "$dir" ] || [ ! -s "$dir/verdict" ] || [ ! -s "$dir/results" ]; then
    echo "signoff_summary: no verdict or no own results in '$dir'"
    exit 1
fi

verdict=$(head -n 1 "$dir/verdict")
failed=0
echo
echo "Sign-off of rlm, logs in $dir"
printf "  %-20s %s\n" "signoff run" "$verdict"

# The verdict line goes on after the two words, for example
# 'SIGNOFF PASS rlm: 29 passed; not applicable: ...'.
set -- $verdict
[ "$1 $2" = "SIGNOFF PASS" ] || failed=1

while read -r name status rest; do
    if [ -z "$name" ] || [ -n "$rest" ]; then
        echo "  unreadable line in results: '$name $status $rest'"
        failed=1
    elif [ "$status" = 0 ]; then
        printf "  %-20s %s\n" "$name" pass
    else
        printf "  %-20s %s\n" "$name" "FAIL (exit ${status:-none})"
        failed=1
    fi
done < "$dir/results"

if [ $failed -ne 0 ]; then
    echo "signoff: FAIL"
    exit 1
fi
echo "signoff: PASS"
