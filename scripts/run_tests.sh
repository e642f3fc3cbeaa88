#!/usr/bin/env bash
# runs each named test step, keeps going after a failure, and ends with the pass and fail count; lanes
# given as --lane NAME 'SETTINGS STEPS' run side by side, each with its make settings on every step
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
mkdir -p "$log_dir"

# lanes
lane_names=()
lane_words=()
if [ "${1:-}" = --lane ]; then
    while [ $# -gt 0 ]; do
        if [ "$1" != --lane ] || [ $# -lt 3 ]; then
            echo "run_tests: expected --lane NAME 'SETTINGS STEPS', not '$*'"
            exit 2
        fi
        lane_names+=("$2")
        lane_words+=("$3")
        shift 3
    done
else
    lane_names+=(steps)
    lane_words+=("$*")
fi

# every step once, in the order given
steps=()
for words in "${lane_words[@]}"; do
    for word in $words; do
        case $word in
            *=*) ;;
            *) steps+=("$word") ;;
        esac
    done
done
if [ ${#steps[@]} -eq 0 ]; then
    echo "run_tests: no steps given"
    exit 2
fi
repeated=$(printf '%s\n' "${steps[@]}" | sort | uniq -d | xargs)
if [ -n "$repeated" ]; then
    echo "run_tests: steps named twice: $repeated"
    exit 2
fi
for name in "${steps[@]}"; do
    rm -f "$log_dir/$name.result"
done

# Lanes print whole blocks under a lock, so that a failed step's lines stay together.
print() {
    {
        flock 9
        printf '%s\n' "$1"
    } 9>>"$log_dir/print.lock"
}

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    if make --no-print-directory "$@" "$name" >"$log" 2>&1; then
        echo PASS >"$log_dir/$name.result"
        print "PASS $name ($((SECONDS - start)) s)"
    else
        echo FAIL >"$log_dir/$name.result"
        print "FAIL $name ($((SECONDS - start)) s), last lines of $log:
$(tail -n 25 "$log" | sed 's/^/    /')"
    fi
}

lane() {
    local lane_name=$1
    local settings=()
    local names=()
    local word
    for word in $2; do
        case $word in
            *=*) settings+=("$word") ;;
            *) names+=("$word") ;;
        esac
    done
    local start=$SECONDS
    for word in "${names[@]}"; do
        step "$word" "${settings[@]}"
    done
    [ ${#lane_words[@]} -eq 1 ] || print "lane $lane_name ended ($((SECONDS - start)) s)"
}

start=$SECONDS
for index in "${!lane_words[@]}"; do
    [ ${#lane_words[@]} -eq 1 ] || print "lane ${lane_names[$index]}: ${lane_words[$index]}"
    lane "${lane_names[$index]}" "${lane_words[$index]}" &
done
wait

# the count follows the order given, whichever lane ended first; a step without a result failed
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    result=$(cat "$log_dir/$name.result" 2>/dev/null)
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        [ -n "$result" ] || echo "FAIL $name (no result, see $log_dir/$name.log)"
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

[ ${#lane_words[@]} -eq 1 ] || echo "all lanes ended ($((SECONDS - start)) s)"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
