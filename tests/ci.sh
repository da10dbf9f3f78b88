#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one step and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1 | sed 's/^/    /'
}

# Compare the locked limits
step lock signoff lock

# Sources, bench and mutants of both levels
step strip-front signoff run -j 8 signoff/corner_strip.toml --only lock,design,bench,coverage,mutants --out "$out/strip-front"
step top-front signoff run -j 8 signoff/corner_detector.toml --only lock,design,bench,coverage,mutants --out "$out/top-front"

# Release 1.1: the patched sources, bench and mutants, and the proof of the counts. Its ECO stages, like release
# 1.4's, run at commit 4d1179d.
step eco-sources make eco-sources
step eco-front signoff run -j 8 signoff/corner_detector_eco.toml --only lock,design,bench,coverage,mutants --out "$out/eco-front"
step count-proof make count-proof
step count-proof-negative make count-proof-negative

# Release 1.2: the grade's design descriptions, and its sources and bench at 8.0 ns at both levels
step grade-sources make grade-sources
step grade-strip-front signoff run -j 8 signoff/corner_strip_125.toml --only lock,design,bench --out "$out/grade-strip-front"
step grade-front signoff run -j 8 signoff/corner_detector_125.toml --only lock,design,bench --out "$out/grade-front"

# Release 1.3: the design and bench checks of both levels at 8.0 ns
step r13-strip-front signoff run -j 8 signoff/corner_strip_1_3.toml --only lock,design,bench --out "$out/r13-strip-front"
step r13-front signoff run -j 8 signoff/corner_detector_1_3.toml --only lock,design,bench --out "$out/r13-front"

# Release 1.4: the patched sources, and the design and bench checks of the corners-only top at 8.0 ns
step r14-sources make r14-sources
step r14-front signoff run -j 8 signoff/corner_detector_1_4.toml --only lock,design,bench --out "$out/r14-front"

# Release 1.4.1: the patched sources, and the design and bench checks of both levels at 8.0 ns
step r141-sources make r141-sources
step r141-strip-front signoff run -j 8 signoff/corner_strip_1_4_1.toml --only lock,design,bench --out "$out/r141-strip-front"
step r141-front signoff run -j 8 signoff/corner_detector_1_4_1.toml --only lock,design,bench --out "$out/r141-front"
# The score range case kills the carry-word mutant of the score multiplier, which the other cases leave alive
step bench-mutants make bench-mutants
step bench-mutants-negative make bench-mutants-negative

# Proof that the frozen list's slot 3 stays empty
step formal make formal

# Partition through global placement, equivalence and the floorplan check
step strip-place make ci-place

# Constraints and taps of each level before routing
step strip-early signoff run -j 8 signoff/corner_strip.toml --early build/corner_strip/placed.def --out "$out/strip-early"
step top-synth make top-synth
step top-early signoff run -j 8 signoff/corner_detector.toml --early build/corner_detector/synth.v --out "$out/top-early"
step grade-synth make grade-synth
step grade-early signoff run -j 8 signoff/corner_detector_125.toml --early build/corner_detector_125/synth.v --out "$out/grade-early"
step r13-strip-place make r13-strip-place
step r13-strip-early signoff run -j 8 signoff/corner_strip_1_3.toml --early build/corner_strip_1_3/placed.def --out "$out/r13-strip-early"
step r13-synth make r13-synth
step r13-early signoff run -j 8 signoff/corner_detector_1_3.toml --early build/corner_detector_1_3/synth.v --out "$out/r13-early"
step r141-strip-place make r141-strip-place
step r141-strip-early signoff run -j 8 signoff/corner_strip_1_4_1.toml --early build/corner_strip_1_4_1/placed.def --out "$out/r141-strip-early"
step r141-synth make r141-synth
step r141-early signoff run -j 8 signoff/corner_detector_1_4_1.toml --early build/corner_detector_1_4_1/synth.v --out "$out/r141-early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
