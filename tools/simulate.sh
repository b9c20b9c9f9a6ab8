#!/bin/sh
# Four-state simulation of a file list: simulate.sh FILES.f TOP [gates] [plusargs]
# "gates" turns off cell delays and timing checks, for netlists with the kit's cell models.
files=$1
top=$2
shift 2
options=""
if [ "${1:-}" = "gates" ]; then
    options="+nospecify"
    shift
fi
# A fixed seed, so that a run repeats exactly
exec poppy sim -f "$files" --top "$top" --seed 1 $options "$@"
