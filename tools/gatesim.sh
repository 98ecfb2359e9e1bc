#!/bin/sh
# Four-state netlist simulation from X with the kit's cell models, no timing.
# Usage: tools/gatesim.sh FILES.f TOP
set -eu
files=$1
top=$2
exec taskset -c "${CHECK_CPUS:-14}" poppy sim -f "$files" --top "$top" -nospecify --threads 2 --seed 1
