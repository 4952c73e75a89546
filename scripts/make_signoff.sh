#!/bin/sh
BUILD=${BUILD:-build}
OWN=$BUILD/own
PYTHON=${PYTHON:-python3}
OPENROAD=${OPENROAD:-openroad}
MAKE=${MAKE:-make}
JOBS=${JOBS:-3}
mkdir -p "$OWN"
: > "$OWN/summary.txt"

# Every check runs, whatever the one before gave, so that one run lists every miss.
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

summary() {
  echo "== summary"
  cat "$OWN/summary.txt"
  ! grep -q FAIL "$OWN/summary.txt"
}

# RELEASE 1.0 PARTITION, TOP SYNTHESIS AND PATCHED COPIES
# Only the databases and views that the later releases start from are built. make handoff writes the rest.
"$MAKE" -j"$JOBS" BUILD="$BUILD" port sram-views "$BUILD/btr_top/1_synth.v" eco-src eco2-src || exit 1

# PARTITION ECOS BESIDE THE TOP
# Release 1.1's partition ECO, then release 1.2's on it, with the 1.2 partition's checks. These read the
# partition's files, the SRAM views and the patched copies, which the top's build leaves as they are.
(
  if ! "$MAKE" BUILD="$BUILD" eco-views port-eco2; then
    printf '%-22s %s\n' port_eco2_build "FAIL (make stopped)" >> "$OWN/summary.txt"
    exit 1
  fi
  step signoff_port_eco2 signoff run signoff/btr_port_eco2.toml
  step scan_enable_port_eco2 $PYTHON scripts/scan_enable.py --level btr_port --out $BUILD/btr_port_eco2 \
    --build $OWN/scan_enable_port_eco2
  step targets_port_eco2 $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_port \
    --odb $BUILD/btr_port_eco2/final.odb
  step scan_flush_port_eco2 $PYTHON scripts/scan_flush.py --level btr_port --netlist $BUILD/btr_port_eco2/final.v \
    --chains $BUILD/btr_port_eco2/scan_chains.tsv --build $OWN/scan_port_eco2
  step reset_x_port_eco2 $PYTHON scripts/reset_x.py --level btr_port --design designs/btr_port_eco2.json \
    --rtl $BUILD/eco2/src/rtl --build $OWN/reset_port_eco2
  step reset_x_top_eco2 $PYTHON scripts/reset_x.py --level btr_top --design designs/btr_top_eco2.json \
    --rtl $BUILD/eco2/src/rtl --build $OWN/reset_top_eco2
) &
partition=$!

# RELEASE 1.0 TOP AND BUMPS
"$MAKE" -j"$JOBS" BUILD="$BUILD" "$BUILD/btr_top/final.odb" bumps
built=$?
wait $partition
partition_built=$?
if [ $built -ne 0 ] || [ $partition_built -ne 0 ]; then
  summary
  echo "make stopped before the top's ECOs"
  exit 1
fi

# TOP ECOS
# Release 1.1's top ECO on release 1.0's top, then release 1.2's on it, with the 1.2 top's checks.
if ! "$MAKE" BUILD="$BUILD" "$BUILD/btr_top_eco/final.odb" top-eco2; then
  printf '%-22s %s\n' top_eco2_build "FAIL (make stopped)" >> "$OWN/summary.txt"
  summary
  exit 1
fi
step signoff_top_eco2 signoff run signoff/btr_top_eco2.toml
step scan_enable_top_eco2 $PYTHON scripts/scan_enable.py --level btr_top --out $BUILD/btr_top_eco2 \
  --blocks $BUILD/btr_top_eco2/blocks --build $OWN/scan_enable_top_eco2
step targets_top_eco2 $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_top \
  --odb $BUILD/btr_top_eco2/final.odb --partition-odb $BUILD/btr_port_eco2/final.odb
step ir_budget_eco2 $PYTHON scripts/ir_budget.py --top $BUILD/signoff/btr_top_eco2 --partition $BUILD/signoff/btr_port_eco2
step flat_timing_eco2 $PYTHON scripts/flat_timing.py --port-out $BUILD/signoff/btr_port_eco2 \
  --top-out $BUILD/signoff/btr_top_eco2 --build $OWN/flat_timing_eco2
step scan_flush_top_eco2 $PYTHON scripts/scan_flush.py --level btr_top --netlist $BUILD/btr_top_eco2/final.v \
  --chains $BUILD/btr_top_eco2/scan_chains.tsv --partition-netlist $BUILD/btr_port_eco2/final.v \
  --partition-chains $BUILD/btr_port_eco2/scan_chains.tsv --build $OWN/scan_top_eco2

summary
