#!/usr/bin/env bash
# ==============================================================================
# check_cases.sh
# Committed test cases equal a fresh generation
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fresh=${1:-build/cases_fresh}
rm -rf "$fresh"
mkdir -p "$fresh"

python3 model/gen_cases.py --out "$fresh"

if [ -z "$(ls -A "$fresh")" ]; then
  echo "generator wrote no case"
  exit 1
fi

# Only the folders that the generator writes are compared
status=0
for case in "$fresh"/*/; do
  name=$(basename "$case")
  if ! diff -r -q "$case" "tests/cases/$name"; then
    echo "tests/cases/$name differs from a fresh generation"
    status=1
  fi
done
exit $status
