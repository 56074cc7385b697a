#!/usr/bin/env bash
# the ECO stage in two sessions: the first extracts the routed database, the
# second repairs on that extraction and routes again, because extraction
# drops the router's patch wires from the database it runs in, and the router
# then finds those nets broken
set -euo pipefail
for phase in extract repair; do
  ECO_PHASE=$phase openroad -no_splash -no_init -threads "$NUM_THREADS" -exit flow/eco.tcl
done
