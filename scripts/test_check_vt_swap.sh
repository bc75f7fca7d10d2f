#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

check=scripts/check_vt_swap.py
good=tests/cases/vt_swap_good
bad=tests/cases/vt_swap_bad
margin=tests/cases/vt_swap_margin
problems=0

echo "== vt_swap_good: $good/eco.def against $good/swapped.def, summary $margin/good.txt"
if python3 "$check" --report "$margin/good.txt" "$good/eco.def" "$good/swapped.def" | sed 's/^/    /'; [ "${PIPESTATUS[0]}" -eq 0 ]; then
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
    output=$(python3 "$check" --report "$margin/good.txt" "$bad/eco.def" "$swapped")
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

# the good pair with each summary that breaks the slew margin
summaries=0
for summary in "$margin"/*.txt; do
    name=$(basename "$summary" .txt)
    [ "$name" = good ] && continue
    summaries=$((summaries + 1))
    echo "== $name: $good/eco.def against $good/swapped.def, summary $summary"
    output=$(python3 "$check" --report "$summary" "$good/eco.def" "$good/swapped.def")
    status=$?
    sed 's/^/    /' <<< "$output"
    if [ "$status" -eq 1 ] && grep -q '^difference: slew margin: ' <<< "$output"; then
        echo "$name: fails, as it must"
    else
        echo "$name: FAIL, the check exited with $status and no slew margin difference"
        problems=$((problems + 1))
    fi
done

if [ "$summaries" -eq 0 ]; then
    echo "no bad summary found in $margin"
    problems=$((problems + 1))
fi
echo "test_check_vt_swap: good pair, $count bad pairs and $summaries bad summaries run, $problems problems"
[ "$problems" -eq 0 ]
