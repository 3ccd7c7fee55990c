#!/bin/sh
# tools/sim/run.sh FILE_LIST TOP PLUSARG..
# Netlists run without their cells' specify blocks, which would only add
# zero delays and timing checks of zero width.
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --seed "${SIM_SEED:-1}" \
  --threads 4 --build-threads 4 "$@"
