#!/bin/sh
# Generate, compile and run the ordering models and their fault variants
set -eu

here=$(dirname "$0")
out=${1:-build/model/murphi}
mkdir -p "$out"
failed=0

# name, model, deadlock check, constant to flip (or -), expected error (or -)
check() {
    name=$1
    model=$2
    deadlock=$3
    flip=$4
    expect=$5

    if [ "$flip" = - ]; then
        cp "$here/$model.m" "$out/$name.m"
    else
        sed "s/^  $flip: true;/  $flip: false;/" "$here/$model.m" > "$out/$name.m"
        grep -q "^  $flip: false;" "$out/$name.m"
    fi

    rumur --quiet --threads 2 --deadlock-detection "$deadlock" --colour off \
        "$out/$name.m" --output "$out/$name.c"
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    status=0
    "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    summary=$(grep -E "states, .* rules fired" "$out/$name.log" | tr -s ' \t' ' ' || true)

    if [ "$expect" = - ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS $name:$summary"
        else
            echo "FAIL $name: error or no result, see $out/$name.log"
            failed=1
        fi
    else
        if [ $status -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
            echo "PASS $name (counterexample found as expected):$summary"
        else
            echo "FAIL $name: expected '$expect', see $out/$name.log"
            failed=1
        fi
    fi
}

check messages conversion_messages stuck - -
check messages_no_supersede conversion_messages stuck SUPERSEDE "write-back carries a stale value"
check pipeline order_point_pipeline off - -
check pipeline_release_1_0 order_point_pipeline off MATCH_ON_REQUEST -
check pipeline_write_back_first order_point_pipeline off MOVE_FIRST \
    "issue read a write-buffer entry before its data landed"
check pipeline_fixed_hold order_point_pipeline off OVERRIDE_BY_TOKEN "read decoded in the wrong format"
check pipeline_format_on_arrival order_point_pipeline off FORMAT_AT_PICK "read decoded in the wrong format"

# A stale match shows as either error, whichever trace a thread reaches first.
stale_match="read decoded in the wrong format\|write-back carries a stale value"
check pipeline_match_on_arrival order_point_pipeline off MATCH_FROM_PLACES "$stale_match"
check pipeline_match_held order_point_pipeline off MATCH_LIVE "$stale_match"

exit $failed
