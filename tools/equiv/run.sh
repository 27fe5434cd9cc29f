#!/usr/bin/env bash
# Equivalence of a netlist of ffd_top with the RTL: run.sh NETLIST STAGES OUT_DIR
set -eEuo pipefail

# Exit codes 0 to 5 are eqcheck's own. Any failure of this script before or around it exits
# with 6, so that a broken set-up never reads as a difference.
trap 'exit 6' ERR
fail() {
  echo "equiv: $*" >&2
  exit 6
}

[[ $# -eq 3 ]] || fail "usage: run.sh NETLIST STAGES OUT_DIR"
netlist=$1
stages=$2
threads=${EQUIV_THREADS:-6}
budget=${EQUIV_BUDGET:-540}
lib_dir=$(realpath -e "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM")

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# real folder and reads everything from in/ below it.
out=$(realpath -m "$3")
mkdir -p "$out"
rm -rf "$out/in" "$out"/report.json "$out"/eqcheck.log "$out"/eqcheck.out "$out"/difference.vcd
mkdir "$out/in"

stamp=$(dirname "$stages")/inputs.sha256
for input in "$netlist" "$stages/hints.lec" "$stamp" design.json; do
  [[ -e $input ]] || fail "$input is missing"
done

# The reference is read from the RTL as it is now and the hints come from the synthesis run,
# so both must match the run that made the netlist. A stale netlist stops here rather than
# in a proof that would report a change of the text as a difference.
grep -E '  (rtl/.*|design\.json)$' "$stamp" | sha256sum --check --quiet --strict \
  || fail "the RTL differs from what synthesis read ($stamp), so the flow must run again"
[[ $stages/hints.lec -nt $stamp ]] \
  || fail "synthesis has not finished since its inputs changed ($stamp)"
[[ $netlist -nt $stages/hints.lec ]] \
  || fail "$netlist is older than the synthesis in $stages, so the layout must run again"

# reference from the RTL file list, scan_out left out
python3 flow/sources.py "$out/sources.f"
libs=()
for vt in LVT RVT SLVT; do
  libs+=(--lib "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         --lib "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128; do
  libs+=(--lib "$lib_dir/$macro.lib")
done
gatesyn ref --top ffd_top "${libs[@]}" --threads "$threads" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/ref.v" -f "$out/sources.f" > "$out/ref.log" 2>&1 \
  || { tail -n 20 "$out/ref.log"; fail "the reference was not written"; }

# The job covers x, undriven nets and case pragmas by golden_x. Any other kind of finding
# (z, latch, init, stop ..) needs the job looked at again before a pass means much.
unexpected=$(awk '$1 !~ /^(wire|memory|module|file|box|x|undriven|full_case|parallel_case|warning)$/' "$out/in/findings.txt")
if [[ -n $unexpected ]]; then
  echo "$unexpected" | head -n 10 >&2
  fail "the reference has findings that the job does not cover"
fi

# netlist without scan_out and without the tap cells, which have no pins
python3 tools/equiv/strip_netlist.py "$netlist" "$out/in/net.v" \
  --remove-port scan_out --drop-cell TAPCELL_ASAP7_75t_R
cp -r "$stages" "$out/in/stages"

sed -e "s|@LIB_DIR@|$lib_dir|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  tools/equiv/job.yaml.in > "$out/job.yaml"

# proof
start=$(date +%s)
status=0
(cd "$out" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict|Found difference|diagnosis" "$out/eqcheck.out" | head -n 20 || true
echo "equiv: eqcheck exit $status after $seconds s (0 equivalent, 1 not equivalent, 2 no answer), report in $out"
exit "$status"
