#!/bin/sh
# Generate, compile and run the Murphi models; the fault variants must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
mkdir -p "$out"
out=$(cd "$out" && pwd)
threads=4
limit=${MODEL_TIME_LIMIT:-1500}
status=0

# run NAME FILE SWITCH VALUE DEADLOCK EXPECT
run() {
    name=$1
    file=$2
    switch=$3
    value=$4
    deadlock=$5
    expect=$6

    sed "s/^  $switch: 0;/  $switch: $value;/" "$here/$file" > "$out/$name.m"
    if ! grep -q "^  $switch: $value;" "$out/$name.m"; then
        echo "FAIL $name (switch $switch not found)"
        status=1
        return
    fi
    rumur --quiet --threads $threads --deadlock-detection "$deadlock" --value-type int32_t --max-errors 10 \
        --output "$out/$name.c" "$out/$name.m" || { echo "FAIL $name (rumur)"; status=1; return; }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name (cc)"; status=1; return; }

    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    if [ $rc -eq 124 ]; then
        result=TIMEOUT
    elif [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        result=PASS
    else
        result=FAIL
    fi
    reason=$(grep -m 1 -e "liveness property .* violated" "$out/$name.log" | sed 's/^\t*//')
    [ -n "$reason" ] || reason=$(grep -m 1 -A 2 -e "error trace for" "$out/$name.log" | sed -n '3s/^\t*//p')
    [ -n "$reason" ] || reason=$(grep -m 1 -e "not hit" "$out/$name.log" | sed 's/^\t*//')

    if [ "$result" = "$expect" ]; then
        echo "$result $name (expected) ${states:-?} states ${seconds}s ${reason}"
    else
        echo "UNEXPECTED $result $name (expected $expect) ${states:-?} states ${seconds}s ${reason}"
        status=1
    fi
}

run link              link.m   FAULT  0 off        PASS
run link_clear_early  link.m   FAULT  1 off        FAIL
run link_own_ready    link.m   FAULT  2 off        FAIL
run link_no_discard   link.m   FAULT  3 off        FAIL
run link_short_hold   link.m   FAULT  4 off        FAIL

run escape            escape.m CONFIG 0 stuck      PASS
run escape_turn       escape.m CONFIG 1 stuck      FAIL
run escape_no_turn    escape.m CONFIG 2 stuck      FAIL

run bridge            bridge.m FAULT    0 off        PASS
run bridge_power_up   bridge.m POWER_UP 1 off        PASS
run bridge_stop_clear bridge.m FAULT    1 off        FAIL

run alloc             alloc.m  FAULT  0 stuttering PASS
run alloc_no_mark     alloc.m  FAULT  1 stuttering FAIL
run alloc_no_refresh  alloc.m  FAULT  2 stuttering FAIL
run alloc_strict      alloc.m  FAULT  3 stuttering FAIL

exit $status
