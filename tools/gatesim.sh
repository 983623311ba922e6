#!/usr/bin/env bash
# Four-state gate-level run of a file list in Poppy

# Run without specify blocks: the netlists carry no delays, and every
# register starts at X.
set -euo pipefail
filelist=$1
top=$2
exec poppy sim -nospecify -f "$filelist" --top "$top" --seed 1
