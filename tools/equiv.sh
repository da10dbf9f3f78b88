#!/bin/sh
# Equivalence of a placed netlist with its RTL
set -e

work=$1
mkdir -p "$work/in"
work=$(realpath "$work")
libs=""
for lib in $EQUIV_LIBS; do
  libs="$libs --lib $lib"
done
removed=""
for port in $EQUIV_REMOVED_PORTS; do
  removed="$removed --remove-port $port"
done

# Write the reference from the RTL, without the scan outputs
echo "equivalence: reference of $EQUIV_TOP"
gatesyn ref --top "$EQUIV_TOP" $libs $removed --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist and the synthesis stages below the working folder, which eqcheck needs
cp "$EQUIV_NETLIST" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$EQUIV_HINTS" "$work/in/stages"

# Let an x of the reference take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)' "$work/in/ref.found"; then
  golden_x=dont_care
fi

constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
clocks=$(echo $EQUIV_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
liberty=$(echo $EQUIV_LIBS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {$constants}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-900}
report_json: 'report.json'
log_file: 'equiv.log'
EOF

echo "equivalence: $EQUIV_NETLIST against the RTL, golden x $golden_x, held {$constants}"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: NOT EQUIVALENT, see $work/report.json" ;;
  *) echo "equivalence: no answer (exit $status), see $work/equiv.log" ;;
esac
exit $status
