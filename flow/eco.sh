#!/usr/bin/env bash
# the sessions of flow/eco.tcl after global route, until it exits with 3 past its last step; the first
# argument is the openroad command
set -u
step=0
while true; do
  STEP=$step $1 flow/eco.tcl
  status=$?
  [ $status -eq 3 ] && exit 0
  [ $status -ne 0 ] && exit $status
  step=$((step + 1))
done
