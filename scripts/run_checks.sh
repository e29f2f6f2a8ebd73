#!/usr/bin/env bash
# Run make targets and count them

passed=0
failed=0
failures=()
for target in "$@"; do
    echo "check: $target"
    start=$SECONDS
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "check: $target passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "check: $target FAILED in $((SECONDS - start)) s"
    fi
done

# Print the summary last
if [ "$failed" -gt 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
