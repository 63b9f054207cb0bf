#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
out=$3

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
mkdir -p "$out/in"
work=$(realpath "$out")
rm -rf "$work/in"/* "$work/report.json" "$work/eqcheck.log"

# REFERENCE
# The scan outputs, which the layout rewires, are left out of the check.
# Hardened blocks and macros are compared at their pins.
options=()
for port in $SCAN_OUTPUTS; do
  options+=(--remove-port "$port")
done
for box in ${BLACKBOXES:-}; do
  options+=(--blackbox "$box")
done
gatesyn ref --top "$level" --threads "${THREADS:-4}" $(for lib in $LIB_FILES; do echo --lib "$lib"; done) \
  "${options[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# NETLIST
# The scan outputs leave the netlist's port list; their nets stay as wires.
python3 - "$netlist" "$work/in/net.v" $SCAN_OUTPUTS <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text = re.sub(r'(\bmodule\s+\w+\s*\()([^;]*?)\);',
                  lambda m: m.group(1) + re.sub(r'\s*,?\s*\b%s\b' % re.escape(port), '', m.group(2), count=1) + ');',
                  text, count=1, flags=re.S)
    text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+%s\s*;' % re.escape(port), r'wire\1 %s;' % port, text, count=1)
open(target, 'w').write(text)
PY

# HINTS
# The synthesis stages instantiate the boxes without declaring them, and the
# checker leaves out the whole ladder of hints over one undefined module, so
# every stage netlist gets the reference's box declarations appended.
cp -r "$STAGES_DIR" "$work/in/stages"
if grep -q '^module' "$work/in/ref.v.boxes"; then
  for stage in "$work/in/stages"/*.v; do
    [ -f "$stage" ] && cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# UNDEFINED VALUES
# The reference writes x where the RTL leaves a value undefined. Under none
# the netlist must agree whatever it holds, under any it may hold any value.
# Undriven nets and z are never let off this way.
case "${EQUIVALENCE_UNDEFINED:-none}" in
  none) golden_x=free ;;
  any)
    golden_x=dont_care
    if grep -qE '^(undriven|z) ' "$work/in/findings.txt"; then
      grep -E '^(undriven|z) ' "$work/in/findings.txt" | head -5
      echo "equivalence: $level has undriven nets or z, which undefined values may not cover"
      exit 1
    fi
    echo "equivalence: $(grep -c '^x ' "$work/in/findings.txt") undefined values of the RTL may take any value"
    ;;
  *) echo "equivalence: undefined values must be none or any, not '$EQUIVALENCE_UNDEFINED'"; exit 1 ;;
esac

# JOB
# Every clock is listed, and with several of them the glitch rule is off.
libs=$(for lib in $LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=$(for clock in $CLOCK_PORTS; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 300
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level not proved (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equivalence: $level proved"
