#!/usr/bin/env bash
# each timing view is written in a session that loads its own corner only,
# because with several corners loaded every view gets the slow clock-to-output
set -euo pipefail
for corner in slow typical fast; do
  CORNER=$corner TIMING_VIEW=1 openroad -no_splash -no_init -threads "$NUM_THREADS" -exit flow/abstract.tcl
done
# the constraints of each mode as the timer holds them on the routed layout,
# with the port budgets' reference pins resolved, for the level that reads
# this one
for mode in func shift; do
  SIGNOFF_MODE=$mode SDC_VIEW=1 openroad -no_splash -no_init -threads "$NUM_THREADS" -exit flow/abstract.tcl
done
# ASAP7 has one set of extraction rules, so the one extraction serves every
# corner; it is handed on under each corner's name
for corner in slow typical fast; do
  cp build/"$LEVEL"/6_final.spef build/"$LEVEL"/"${LEVEL}_$corner".spef
done
