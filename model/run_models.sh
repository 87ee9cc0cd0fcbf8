#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(cd "$here/.." && pwd)/build/model}
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (apt-get install -y rumur)" >&2
    exit 1
fi

# rumur reads a count of 0 as every hardware thread of the machine
case $threads in
    '' | 0 | *[!0-9]*)
        echo "MODEL_THREADS must be a count of 1 or more" >&2
        exit 1
        ;;
esac

status=0

# derive NAME MODEL CONSTANT VALUE: $out/NAME.m is MODEL with one constant changed
derive() {
    sed "s/^  $3: [a-z]*;/  $3: $4;/" "$here/$2.m" > "$out/$1.m"
    ! cmp -s "$here/$2.m" "$out/$1.m"
}

# check NAME SOURCE: build and run it, leave the log in $out/NAME.log
check() {
    name=$1
    source=$2
    rumur --threads "$threads" --colour off --deadlock-detection stuck \
        --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    start=$(date +%s)
    "$out/$name" > "$out/$name.log" 2>&1 || true
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
}

# MODELS AS DESIGNED
# Each line gives the run, the model and the constant that selects a second
# scope of it, or - for the model as it stands.
while read -r name model constant value; do
    source=$here/$model.m
    if [ "$constant" != - ]; then
        if ! derive "$name" "$model" "$constant" "$value"; then
            echo "$name: FAIL, constant $constant not found"
            status=1
            continue
        fi
        source=$out/$name.m
    fi
    check "$name" "$source"
    if grep -q "No error found" "$out/$name.log"; then
        result=pass
    else
        result=FAIL
        status=1
        sed -n '/error trace for/,/^Startstate/p' "$out/$name.log" >&2
    fi
    echo "$name: $result, ${states:-?} states, $seconds s"
done <<EOF
pipeline pipeline - -
pipeline-dma pipeline DMA_READS true
descriptor descriptor - -
EOF

# VARIANTS THAT MUST FAIL
# Each line gives the model, a constant with the value that breaks the design,
# and the message the checker must report.
while read -r model constant value message; do
    name="$model-$(echo "$constant" | tr 'A-Z_' 'a-z-')"
    if ! derive "$name" "$model" "$constant" "$value"; then
        echo "$name: FAIL, constant $constant not found"
        status=1
        continue
    fi
    check "$name" "$out/$name.m"
    if grep -q "$message" "$out/$name.log"; then
        result="found \"$message\" as expected"
    else
        result="FAIL, \"$message\" not found"
        status=1
    fi
    echo "$name: $result, ${states:-?} states, $seconds s"
done <<EOF
pipeline WHOLE_BEAT true DMA write beat starves
pipeline SAMPLE_AT_ACCEPT false request served that was not owned at acceptance
descriptor USE_SLOTS false deadlock
descriptor DROP_CARRIED_AT_FLUSH false translation from before the flush used
descriptor EPOCH_COUNT true flush busy exactly while a burst from before the flush is in flight
EOF

exit $status
