#!/usr/bin/env bash
# usage: run_model.sh MODEL.m BUILD_DIR [FAULT ...]
# The model must pass as written, and every listed FAULT value must make it fail.
set -euo pipefail

model=$1
build=$2
shift 2
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-8}
name=$(basename "$model" .m)
mkdir -p "$build"

verify() {
  local fault=$1
  local stem=$build/${name}_fault$fault
  sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model" > "$stem.m"
  if [ "$fault" != 0 ] && cmp -s "$model" "$stem.m"; then
    echo "$name: no FAULT constant to set" >&2
    return 2
  fi
  rumur --quiet --threads "$threads" --colour off --output "$stem.c" "$stem.m"
  cc -O2 -mcx16 -o "$stem" "$stem.c" -lpthread
  local status=0
  timeout "$limit" "$stem" > "$stem.log" 2>&1 || status=$?
  if [ "$status" = 124 ]; then
    echo "$name fault $fault: over the ${limit} s limit" >&2
    return 2
  fi
  if [ "$status" = 0 ] && grep -q "No error found" "$stem.log"; then
    return 0
  fi
  if grep -q -E "error trace for the error|violated" "$stem.log"; then
    return 1
  fi
  echo "$name fault $fault: verifier stopped without a result (status $status)" >&2
  return 2
}

summary() {
  grep -E "states, .* rules fired" "$build/${name}_fault$1.log" | sed 's/^[[:space:]]*//'
}

reason() {
  awk '/liveness property .* violated/ { print; exit }
       found && NF { print; exit }
       /error trace for the error/ { found = 1 }' "$build/${name}_fault$1.log" | sed 's/^[[:space:]]*//'
}

status=0
verify 0 || status=$?
if [ "$status" != 0 ]; then
  echo "$name: FAIL" >&2
  [ "$status" = 1 ] && reason 0 >&2
  exit 1
fi
echo "$name: pass, $(summary 0)"
grep -E '^[[:space:]]*cover ".*" hit' "$build/${name}_fault0.log" | sed "s/^[[:space:]]*/$name: /" || true

for fault in "$@"; do
  status=0
  verify "$fault" || status=$?
  case $status in
    1) echo "$name fault $fault: caught, $(reason "$fault")" ;;
    0) echo "$name fault $fault: not caught" >&2; exit 1 ;;
    *) exit 1 ;;
  esac
done
