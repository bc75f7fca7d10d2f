#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

check=scripts/check_vt_swap.py
good=tests/cases/vt_swap_good
bad=tests/cases/vt_swap_bad
problems=0

echo "== vt_swap_good: $good/eco.def against $good/swapped.def"
if python3 "$check" "$good/eco.def" "$good/swapped.def" | sed 's/^/    /'; [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "vt_swap_good: passes, as it must"
else
    echo "vt_swap_good: FAIL, the good pair does not pass"
    problems=$((problems + 1))
fi

# a bad pair must fail on a difference, not on a file the parser rejects
count=0
for swapped in "$bad"/*.def; do
    name=$(basename "$swapped" .def)
    [ "$name" = eco ] && continue
    count=$((count + 1))
    echo "== $name: $bad/eco.def against $swapped"
    output=$(python3 "$check" "$bad/eco.def" "$swapped")
    status=$?
    sed 's/^/    /' <<< "$output"
    if [ "$status" -eq 1 ] && grep -q '^difference: ' <<< "$output"; then
        echo "$name: fails, as it must"
    else
        echo "$name: FAIL, the check exited with $status and no difference"
        problems=$((problems + 1))
    fi
done

if [ "$count" -eq 0 ]; then
    echo "no bad pair found in $bad"
    problems=$((problems + 1))
fi
echo "test_check_vt_swap: good pair and $count bad pairs run, $problems problems"
[ "$problems" -eq 0 ]
