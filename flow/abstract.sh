#!/usr/bin/env bash
# each timing view is written in a session that loads its own corner only,
# because with several corners loaded every view gets the slow clock-to-output
set -euo pipefail
for corner in slow typical fast; do
  CORNER=$corner TIMING_VIEW=1 openroad -no_splash -no_init -threads "$NUM_THREADS" -exit flow/abstract.tcl
done
