#!/bin/bash
# Check both Murphi models with rumur; any error, deadlock or time-out fails
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Models from SRC, a copy such as the ECO folder that eco/apply.sh writes
models="$(cd "${SRC:-$root}" && pwd)/model/murphi"
out=${MURPHI_BUILD:-$root/build/murphi}
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  apt-get update
  apt-get install -y rumur
fi
rumur --version

status=0
for model in merge_order merge_pipeline; do
  echo "== $model"
  rumur --threads 4 --output "$out/$model.c" "$models/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # The verifier exits non-zero on an error; the summary line is checked as well
  set +e
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1
  code=$?
  set -e
  grep -A2 "^State Space Explored" "$out/$model.log" || true

  if [ $code -eq 124 ]; then
    echo "FAIL $model: over 5 minutes"
    status=1
  elif [ $code -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    grep -A2 "error trace for" "$out/$model.log" || tail -20 "$out/$model.log"
    echo "FAIL $model: see $out/$model.log"
    status=1
  else
    echo "PASS $model"
  fi
done

exit $status
