#!/usr/bin/env bash
# the sessions of flow/eco.tcl after global route; the first argument is the openroad command
set -e
for step in $(seq 0 15); do
  STEP=$step $1 flow/eco.tcl
done
