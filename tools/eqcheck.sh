#!/usr/bin/env bash
# clid equivalence with eqcheck
set -euo pipefail

usage() {
    echo "usage: tools/eqcheck.sh --netlist FILE --hints DIR --work DIR [--scan] [--parameter NAME=VALUE].. RTL.." >&2
    exit 2
}

netlist=""
hints=""
work=""
scan=0
parameters=()
sources=()
while (($#)); do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --hints) hints="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --scan) scan=1; shift ;;
        --parameter) parameters+=(-G "$2"); shift 2 ;;
        -*) usage ;;
        *) sources+=("$1"); shift ;;
    esac
done
[[ -n "$netlist" && -n "$hints" && -n "$work" && ${#sources[@]} -gt 0 ]] || usage
[[ -f "$netlist" ]] || { echo "eqcheck: FAIL no netlist $netlist" >&2; exit 1; }
[[ -f "$hints/hints.lec" ]] || { echo "eqcheck: FAIL no hints in $hints" >&2; exit 1; }

# Run in the real folder, since eqcheck refuses paths through links and inputs beside the job
mkdir -p "$work"
work="$(realpath "$work")"
rm -rf "$work"/in "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log
mkdir -p "$work"/in

# Gather the SS libraries, as synthesis reads them
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
libraries=()
for vt in LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
        [[ ${#found[@]} -eq 1 && -f "${found[0]}" ]] || { echo "eqcheck: FAIL no single $group $vt SS library" >&2; exit 1; }
        libraries+=("${found[0]}")
    done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# Write the reference from the RTL, without the scan outputs where scan is stitched
echo "eqcheck: reference from ${#sources[@]} sources ${parameters[*]:-}"
reference_options=()
if ((scan)); then
    reference_options+=(--remove-port scan_out)
fi
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
gatesyn ref --top clid "${lib_options[@]}" "${parameters[@]}" "${reference_options[@]}" \
    --findings "$work"/in/ref.found -o "$work"/in/ref.v "${sources[@]}" >"$work"/ref.log 2>&1 \
    || { tail -20 "$work"/ref.log; echo "eqcheck: FAIL the reference was not written" >&2; exit 1; }

# Note where the RTL holds x, which the second proof below may take as any value
x_findings=$(grep -E '^(x|undriven|full_case|parallel_case)\b' "$work"/in/ref.found || true)

# Copy the netlist, without the scan outputs where scan is stitched
if ((scan)); then
    python3 - "$netlist" "$work"/in/clid.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head = re.search(r"module\s+clid\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("eqcheck: FAIL scan_out is not declared once as an output")
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work"/in/clid.v
fi
cp -r "$hints" "$work"/in/hints

# Write the job for one treatment of x in the RTL
write_job() {
    local constants=""
    if ((scan)); then
        constants="constants: {scan_en: 0}"
    fi
    local quoted
    quoted=$(printf "'%s', " "${libraries[@]}")
    cat >"$work"/job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/clid.v', 'in/ref.v.boxes']
verilog_design1_top: 'clid'
verilog_design2_top: 'clid'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $1
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
clock_gates: as_enables
$constants
hints: ['in/hints']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF
}

# Run one proof; only exit 0 with a verdict of equivalence passes
prove() {
    local status=0
    echo "eqcheck: proving $netlist with golden_x $1 in $work"
    write_job "$1"
    (cd "$work" && timeout 4000 eqcheck --config job.yaml >run.log 2>&1) || status=$?
    cp "$work"/run.log "$work"/run_"$1".log
    grep -E 'diagnosis|Verdict' "$work"/run.log | tail -12 || true
    if ((status == 0)) && ! grep -q 'Verdict: EQUIVALENT' "$work"/run.log; then
        echo "eqcheck: exit 0 but no verdict of equivalence"
        status=5
    fi
    return $status
}

# Prove with x as the RTL has it, then with x as any value where the RTL holds one
status=0
prove free || status=$?
if ((status != 0)) && [[ -n "$x_findings" ]]; then
    echo "eqcheck: the RTL holds x, undriven nets or full or parallel cases:"
    echo "$x_findings" | head -10
    status=0
    prove dont_care || status=$?
fi
if ((status != 0)); then
    echo "eqcheck: FAIL exit $status, see $work/run.log" >&2
    exit 1
fi
echo "eqcheck: PASS $netlist"
