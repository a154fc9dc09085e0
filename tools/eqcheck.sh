#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : proof of a level's last netlist against the RTL
# ============================================================================
set -euo pipefail

level=$FLOW_LEVEL
root=$PWD
tools=$root/tools

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist=
for stage in final place; do
  if [[ -f $FLOW_BUILD/$stage/$level.v ]]; then
    netlist=$FLOW_BUILD/$stage/$level.v
    break
  fi
done
if [[ -z $netlist ]]; then
  echo "eqcheck $level: FAIL, no final or placed netlist in $FLOW_BUILD" >&2
  exit 1
fi
netlist_path=$(realpath "$netlist")

# ----------------------------------------------------------------------------
# Settings of the level
# ----------------------------------------------------------------------------

query() {
  tclsh <<<"source flow/asap7.tcl; source $FLOW_SETTINGS; puts [join $1 \"\\n\"]"
}
mapfile -t liberty < <(query '[kit_liberty SS $cell_vts]')
mapfile -t macros < <(query '$macros')
mapfile -t physical < <(query '[concat [kit_fillers $cell_vts] $tap_master]')
scan_enable=$(query '$scan_enable')
scan_out=$(query '$scan_out_port')
if ((${#liberty[@]} == 0)) || [[ -z $scan_enable || -z $scan_out ]]; then
  echo "eqcheck $level: FAIL, cannot read libraries and scan ports from $FLOW_SETTINGS" >&2
  exit 1
fi

read -r -a clocks <<<"$EQCHECK_CLOCKS"
read -r -a ties <<<"${EQCHECK_TIES:-}"
read -r -a models <<<"${EQCHECK_MODELS:-}"

sources=()
for file in $FLOW_RTL "${models[@]}"; do
  sources+=("$(realpath "$file")")
done

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved folder with inputs in in/.
mkdir -p "$FLOW_BUILD/eqcheck"
run=$(realpath "$FLOW_BUILD/eqcheck")
cd "$run"
rm -rf in report.json eqcheck.log eqcheck.out job.yaml
mkdir in
start=$(date +%s)

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

ref_options=(--top "$level" --threads "$THREADS" --remove-port "$scan_out"
             --findings in/ref.findings -o in/ref.v)
for file in "${liberty[@]}"; do
  ref_options+=(--lib "$file")
done
for master in "${macros[@]}"; do
  if [[ -n $master ]]; then
    ref_options+=(--blackbox "$master")
  fi
done
if ! gatesyn ref "${ref_options[@]}" "${sources[@]}" > ref.log 2>&1; then
  echo "eqcheck $level: FAIL, no reference (see $run/ref.log)" >&2
  exit 1
fi

copy_options=(--top "$level" --remove-port "$scan_out")
for tie in "${ties[@]}"; do
  copy_options+=(--tie-low "$tie")
done
if ! python3 "$tools/eqcheck_netlist.py" "$netlist_path" in/net.v "${copy_options[@]}" > netlist.log 2>&1; then
  echo "eqcheck $level: FAIL, no netlist copy (see $run/netlist.log)" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quoted() {
  local list=() item
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "${list[*]}" | sed 's/,/, /g'
}

# Several clocks need the control rule off, so crossings and glitches
# between them are left to the sign-off checks.
control_rule=on
if ((${#clocks[@]} > 1)); then
  control_rule=off
fi

sed -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(quoted "${liberty[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@SCAN_ENABLE@|$scan_enable|" \
    -e "s|@PHYSICAL_CELLS@|$(quoted "${physical[@]}")|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$EQCHECK_BUDGET|" \
    "$tools/eqcheck_job.yaml" > job.yaml

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference,
# so it fails like exit 1.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1 || true)
echo "eqcheck $level: $netlist against the RTL, exit $status in ${seconds} s"
echo "  ${verdict:-no verdict (see $run/eqcheck.out)}"
if ((status != 0)); then
  grep -E 'Found difference|suspect:' eqcheck.out | head -5 | sed -E 's/^(\[[^]]*\] ){3}/  /' || true
  echo "eqcheck $level: FAIL"
  exit 1
fi
echo "eqcheck $level: PASS"
