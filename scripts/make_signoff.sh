#!/bin/sh
# Runs sign-off at both levels and the project's own checks, and fails if any of them fails.
# Every step runs, whatever the one before gave, so that one run lists every miss.
BUILD=${BUILD:-build}
OWN=$BUILD/own
PYTHON=${PYTHON:-python3}
OPENROAD=${OPENROAD:-openroad}
mkdir -p "$OWN"
: > "$OWN/summary.txt"

step() {
  name=$1
  shift
  echo "== $name: $*"
  "$@" > "$OWN/$name.log" 2>&1
  status=$?
  tail -3 "$OWN/$name.log"
  if [ $status -eq 0 ]; then
    verdict=pass
  else
    verdict="FAIL (exit $status)"
  fi
  printf '%-22s %s\n' "$name" "$verdict" >> "$OWN/summary.txt"
}

# SIGN-OFF
step signoff_port signoff run signoff/btr_port.toml
step signoff_top signoff run signoff/btr_top.toml

# OWN CHECKS
step targets_port $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_port --odb $BUILD/btr_port/final.odb
step targets_top $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_top --odb $BUILD/btr_top/final.odb \
  --partition-odb $BUILD/btr_port/final.odb
step flat_timing $PYTHON scripts/flat_timing.py --port-out $BUILD/signoff/btr_port --top-out $BUILD/signoff/btr_top \
  --build $OWN/flat_timing
step scan_flush_port $PYTHON scripts/scan_flush.py --level btr_port --netlist $BUILD/btr_port/final.v \
  --chains $BUILD/btr_port/scan_chains.tsv --build $OWN/scan_port
step scan_flush_top $PYTHON scripts/scan_flush.py --level btr_top --netlist $BUILD/btr_top/final.v \
  --chains $BUILD/btr_top/scan_chains.tsv --partition-netlist $BUILD/btr_port/final.v \
  --partition-chains $BUILD/btr_port/scan_chains.tsv --build $OWN/scan_top
step reset_x_port $PYTHON scripts/reset_x.py --level btr_port --build $OWN/reset_port
step reset_x_top $PYTHON scripts/reset_x.py --level btr_top --build $OWN/reset_top

echo "== summary"
cat "$OWN/summary.txt"
! grep -q FAIL "$OWN/summary.txt"
