#!/bin/bash
# ============================================================================
# run.sh : equivalence of one netlist with its RTL
# ============================================================================
# run.sh WORK_DIR TOP NETLIST STAGES_DIR RTL_FILE...
# A stitched netlist is compared with scan held off and EQ_REMOVE_PORTS set
# to its scan outputs.
# Exit 0 only when eqcheck proves the netlist equal to the RTL (its exit 0).
set -u

work=$1
top=$2
netlist=$3
stages=$4
shift 4
rtl=("$@")

root=$(pwd)
threads=${THREADS:-4}
budget=${EQ_BUDGET_S:-3600}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL equiv $top: $*"
  exit 1
}

for input in "$netlist" "$stages" "${rtl[@]}"; do
  [ -e "$input" ] || fail "missing $input"
done

# ----------------------------------------------------------------------------
# Libraries, as synthesis reads them
# ----------------------------------------------------------------------------
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
  done
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeregfile_128x64.lib")
for lib in "${libs[@]}"; do
  [ -e "$lib" ] || fail "missing library $lib"
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
remove_args=()
for port in ${EQ_REMOVE_PORTS:-}; do
  remove_args+=(--remove-port "$port")
done
python3 -B "$root/scripts/functional_netlist.py" "$netlist" "$work/in/net.v" --top "$top" \
  "${remove_args[@]}" || fail "no functional copy of $netlist"
cp -r "$stages" "$work/in/st"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
# A top reads its partitions as black boxes (EQ_BLACKBOXES). Outputs that
# the netlist lacks (EQ_REMOVE_PORTS) leave the reference too.
for box in ${EQ_BLACKBOXES:-}; do
  lib_args+=(--blackbox "$box")
done
lib_args+=("${remove_args[@]}")
rtl_paths=()
for file in "${rtl[@]}"; do
  rtl_paths+=("$(realpath "$file")")
done
gatesyn ref --top "$top" "${lib_args[@]}" -I "$root/rtl/common" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_paths[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "no reference written"; }

# Unknowns in the reference are not taken as don't-care (golden_x free), so
# the netlist must agree whatever they hold.
unknowns=$(grep -cE '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings")
echo "reference: $unknowns findings of x, z, undriven or case pragmas"

# ----------------------------------------------------------------------------
# Hint stages
# ----------------------------------------------------------------------------
# eqcheck reads each stage file alone, without the box file of input_paths.
# A top's stages instantiate the partitions, so the box ports are appended
# to the copies in in/st, or every stage is refused and the search runs
# unguided. Hints are not trusted, so a pass still rests on the checked proof.
if [ -n "${EQ_BLACKBOXES:-}" ]; then
  [ -s "$work/in/ref.v.boxes" ] || fail "no box ports beside the reference"
  for stage in "$work"/in/st/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Every clock input is listed. With two clocks the pulse and crossing rule is
# off, so crossings rest on the sign-off crossing check.
clocks=()
for clock in clk hclk; do
  if grep -Eq "^\s*input\s+$clock\s*;" "$work/in/net.v"; then
    clocks+=("'$clock'")
  fi
done
[ ${#clocks[@]} -gt 0 ] || fail "no clock input in $netlist"
control_rule=""
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule="control_rule: off"
fi

# Scan is held off: functional mode only.
constants=()
for port in scan_en test_mode; do
  if grep -Eq "^\s*input\s+$port\s*;" "$work/in/net.v"; then
    constants+=("$port: 0")
  fi
done

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CLOCKS@|$(IFS=,; echo "${clocks[*]}")|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$(IFS=,; echo "${constants[*]}")|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
tail -5 "$work/run.log"

# A refused stage only costs time, and may turn a proof into no answer.
if grep -q 'ladder left out' "$work/run.log"; then
  echo "hint stages not read: $(grep -m1 -o 'ladder left out.\{0,160\}' "$work/run.log")"
fi
echo "eqcheck exit $status after $seconds s, clocks ${clocks[*]}, work $work"
case $status in
  0) echo "PASS equiv $top: netlist equal to the RTL ($seconds s)" ;;
  1) fail "not equivalent, see $work/run.log" ;;
  2) fail "no answer within the budget or search, see $work/run.log" ;;
  *) fail "eqcheck exit $status, see $work/run.log" ;;
esac
