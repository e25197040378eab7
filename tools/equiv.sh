#!/usr/bin/env bash
set -u -o pipefail

work=$(realpath -m "$1")
netlist_name=$2
netlist=$(realpath "$2")
hints=$(realpath "$3")
lanes=$4
shift 4
sources=("$@")
root=$PWD
lib_dir=${PLATFORM_DIR:?}/lib/NLDM
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
memory=${EQUIV_MEMORY_GB:-7}
top=${EQUIV_TOP:-mqe}
clocks=(${EQUIV_CLOCKS:-clk reg_clk})
macros=(${EQUIV_MACROS:-fakeram_256x128 fakeram7_64x256 fakeram_256x64})
# hardened blocks stay boxes at both sides, compared at their pins; their scan_in pins are stitched in the
# layout and tied to 0 in the RTL, so the netlist's copy ties them too
blackboxes=(${EQUIV_BLACKBOXES:-})

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist_name"
[ -d "$hints" ] || fail "no synthesis stages in $3"

# slow corner libraries as synthesis read them, macros last
libraries=()
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group $vt library in $lib_dir"
    libraries+=("$file")
  done
done
for macro in "${macros[@]}"; do
  libraries+=("$lib_dir/$macro.lib")
done

# the checker refuses inputs in its own folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"

lib_options=()
for file in "${libraries[@]}"; do
  lib_options+=(--lib "$file")
done
ref_options=()
[ -n "$lanes" ] && ref_options+=(-G LANES="$lanes")
tie_options=()
for box in "${blackboxes[@]}"; do
  ref_options+=(--blackbox "$box")
  tie_options+=(--tie-input "$box:scan_in")
done
gatesyn ref --top "$top" "${ref_options[@]}" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || fail "reference not written, see $work/ref.log"

# scan_out is stitched in the layout and not compared
python3 "$root/scripts/drop_port.py" "$netlist" --port scan_out "${tie_options[@]}" -o "$work/in/net.v" \
  || fail "scan_out not removed from the netlist"

# an x of the RTL may take any value only where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/finding: /'
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
threads: $threads
budget_wall_s: $wall
budget_rss_gb: $memory
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -E 'Verdict|Found difference|diagnosis|PASS|pass line|refused|error' run.log | head -20

case $status in
  0)
    if [ ${#blackboxes[@]} -eq 0 ]; then
      echo "EQUIV PASS: $netlist_name equals the RTL (scan_en held 0, scan_out not compared, crossings and glitches unchecked)"
    else
      echo "EQUIV PASS: $netlist_name equals the RTL with ${blackboxes[*]} compared at its pins (scan_en held 0, scan_out and the boxes' scan_in not compared, crossings and glitches unchecked)"
    fi ;;
  1) fail "not equivalent, eqcheck exit 1" ;;
  2) fail "no answer within the budget, eqcheck exit 2" ;;
  3) fail "netlist refused, eqcheck exit 3" ;;
  4) fail "job, library or reference refused, eqcheck exit 4" ;;
  *) fail "eqcheck could not run, exit $status" ;;
esac
