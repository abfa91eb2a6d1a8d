#!/usr/bin/env bash
# Runs the landing checks side by side and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

declare -A commands=(
  [model]="python3 -m pytest -q tests/test_model.py"
  [function-top]="make launch-sources && signoff run signoff/dbf_top_launch.toml --only lock,design,bench,coverage,mutants --out $out/function_top"
  [function-tile]="signoff run signoff/dbf_tile_eco.toml --only lock,design,bench,coverage,mutants --out $out/function_tile"
  [flow]="make ci-tile early-tile early-top TILE_VIEW_SOURCE=placed"
  [checks]="make test-checks"
)

# The two function runs and the tile flow take most of the time, so they
# start together; the flow keeps to its own thread count.
declare -A jobs
for name in "${!commands[@]}"; do
  bash -c "${commands[$name]}" > "$out/$name.log" 2>&1 &
  jobs[$name]=$!
done

passed=0
failed=0
for name in model checks function-top function-tile flow; do
  if wait "${jobs[$name]}"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (build/ci/$name.log)"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
