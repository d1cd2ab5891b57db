#!/usr/bin/env bash
set -u

if [ "$#" -eq 0 ]; then
  echo "FAIL clock-pin slew: no constraint file given"
  exit 1
fi

# Continued lines are joined first, so that an option on a later line is still seen.
joined=$(sed -e ':join' -e '/\\$/N; s/\\\n/ /; tjoin' "$@") || { echo "FAIL clock-pin slew: cannot read $*"; exit 1; }
limits=$(printf '%s\n' "$joined" | grep -E '^[[:space:]]*set_max_transition([[:space:]].*)?[[:space:]]-clock_path')

if [ -n "$limits" ]; then
  printf '%s\n' "$limits"
  echo "FAIL clock-pin slew: the constraints limit the slew on clock paths, which this check does not measure"
  exit 1
fi
echo "N/A clock-pin slew: no constraint file sets set_max_transition -clock_path, so no own measurement is required"
