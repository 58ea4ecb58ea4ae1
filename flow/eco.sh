#!/usr/bin/env bash
# the sessions of flow/eco.tcl after global route; the first argument is the openroad command
set -e
for step in 0 1 2 3 4 5 6 7; do
  STEP=$step $1 flow/eco.tcl
done
