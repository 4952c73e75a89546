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

# PARTITION AND TOP SYNTHESIS
# The top needs nothing of the partition before its floorplan, so it is synthesized beside the partition's flow.
"$MAKE" -j"$JOBS" BUILD="$BUILD" port handoff-port sram-views "$BUILD/btr_top/1_synth.v" eco-src || exit 1

# PARTITION CHECKS AND THE PARTITION'S ECO BESIDE THE TOP
# These read the partition's files, the SRAM views and the RTL, which the top's build leaves as they are.
(
  step signoff_port signoff run signoff/btr_port.toml
  step scan_enable_port $PYTHON scripts/scan_enable.py --level btr_port --out $BUILD/btr_port --build $OWN/scan_enable_port
  step targets_port $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_port --odb $BUILD/btr_port/final.odb
  step scan_flush_port $PYTHON scripts/scan_flush.py --level btr_port --netlist $BUILD/btr_port/final.v \
    --chains $BUILD/btr_port/scan_chains.tsv --build $OWN/scan_port
  step reset_x_port $PYTHON scripts/reset_x.py --level btr_port --build $OWN/reset_port
  step reset_x_top $PYTHON scripts/reset_x.py --level btr_top --build $OWN/reset_top
) &
partition_checks=$!
(
  if ! "$MAKE" BUILD="$BUILD" eco handoff-port-eco; then
    printf '%-22s %s\n' port_eco_build "FAIL (make stopped)" >> "$OWN/summary.txt"
    exit 1
  fi
  step signoff_port_eco signoff run signoff/btr_port_eco.toml
  step scan_enable_port_eco $PYTHON scripts/scan_enable.py --level btr_port --out $BUILD/btr_port_eco \
    --build $OWN/scan_enable_port_eco
  step targets_port_eco $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_port \
    --odb $BUILD/btr_port_eco/final.odb
  step scan_flush_port_eco $PYTHON scripts/scan_flush.py --level btr_port --netlist $BUILD/btr_port_eco/final.v \
    --chains $BUILD/btr_port_eco/scan_chains.tsv --build $OWN/scan_port_eco
  step reset_x_port_eco $PYTHON scripts/reset_x.py --level btr_port --design designs/btr_port_eco.json \
    --rtl $BUILD/eco/src/rtl --build $OWN/reset_port_eco
  step reset_x_top_eco $PYTHON scripts/reset_x.py --level btr_top --design designs/btr_top_eco.json \
    --rtl $BUILD/eco/src/rtl --build $OWN/reset_top_eco
) &
partition_eco=$!
"$MAKE" -j"$JOBS" BUILD="$BUILD" all handoff-port handoff-top bumps
built=$?
wait $partition_checks
wait $partition_eco
partition_eco_built=$?
if [ $built -ne 0 ] || [ $partition_eco_built -ne 0 ]; then
  summary
  echo "make stopped before the top's sign-off"
  exit 1
fi

# TOP AND THE TOP'S ECO
(
  if ! "$MAKE" BUILD="$BUILD" top-eco handoff-top-eco; then
    printf '%-22s %s\n' top_eco_build "FAIL (make stopped)" >> "$OWN/summary.txt"
    exit 1
  fi
  step signoff_top_eco signoff run signoff/btr_top_eco.toml
  step scan_enable_top_eco $PYTHON scripts/scan_enable.py --level btr_top --out $BUILD/btr_top_eco \
    --blocks $BUILD/btr_top_eco/blocks --build $OWN/scan_enable_top_eco
  step targets_top_eco $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_top \
    --odb $BUILD/btr_top_eco/final.odb --partition-odb $BUILD/btr_port_eco/final.odb
  step ir_budget_eco $PYTHON scripts/ir_budget.py --top $BUILD/signoff/btr_top_eco --partition $BUILD/signoff/btr_port_eco
  step flat_timing_eco $PYTHON scripts/flat_timing.py --port-out $BUILD/signoff/btr_port_eco \
    --top-out $BUILD/signoff/btr_top_eco --build $OWN/flat_timing_eco
  step scan_flush_top_eco $PYTHON scripts/scan_flush.py --level btr_top --netlist $BUILD/btr_top_eco/final.v \
    --chains $BUILD/btr_top/scan_chains.tsv --partition-netlist $BUILD/btr_port_eco/final.v \
    --partition-chains $BUILD/btr_port_eco/scan_chains.tsv --build $OWN/scan_top_eco
) &
top_eco=$!
step signoff_top signoff run signoff/btr_top.toml
step scan_enable_top $PYTHON scripts/scan_enable.py --level btr_top --out $BUILD/btr_top --blocks $BUILD \
  --build $OWN/scan_enable_top
step targets_top $OPENROAD -python -no_init -exit scripts/check_targets.py --level btr_top --odb $BUILD/btr_top/final.odb \
  --partition-odb $BUILD/btr_port/final.odb
step ir_budget $PYTHON scripts/ir_budget.py --top $BUILD/signoff/btr_top --partition $BUILD/signoff/btr_port
step flat_timing $PYTHON scripts/flat_timing.py --port-out $BUILD/signoff/btr_port --top-out $BUILD/signoff/btr_top \
  --build $OWN/flat_timing
step scan_flush_top $PYTHON scripts/scan_flush.py --level btr_top --netlist $BUILD/btr_top/final.v \
  --chains $BUILD/btr_top/scan_chains.tsv --partition-netlist $BUILD/btr_port/final.v \
  --partition-chains $BUILD/btr_port/scan_chains.tsv --build $OWN/scan_top
wait $top_eco

summary
