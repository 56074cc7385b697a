#!/usr/bin/env bash
# the ECO stage in two sessions a round: the first extracts the routed
# database, the second repairs on that extraction and routes again, because
# extraction drops the router's patch wires from the database it runs in, and
# the router then finds those nets broken. A level may ask for more rounds
# (eco_rounds in flow/LEVEL/eco.tcl), each on the extraction of the round
# before it.
set -euo pipefail
rounds=$(sed -n 's/^set eco_rounds \([0-9][0-9]*\).*/\1/p' "flow/$LEVEL/eco.tcl")
for round in $(seq 1 "${rounds:-1}"); do
  for phase in extract repair; do
    ECO_ROUND=$round ECO_PHASE=$phase openroad -no_splash -no_init -threads "$NUM_THREADS" -exit flow/eco.tcl
  done
done
