#!/usr/bin/env bash
# ============================================================================
# eqcheck_rtl.sh : proof of a changed module against its release RTL
# ============================================================================
set -euo pipefail

module=$RTL_MODULE
release=$RTL_RELEASE
root=$PWD
tools=$root/tools

fail() {
  echo "eqcheck $module: FAIL, $1" >&2
  exit 1
}

# Current sources, resolved ahead of the change of folder
current_files=()
for file in $FLOW_RTL; do
  current_files+=("$(realpath "$file")")
done

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved folder with inputs in in/.
mkdir -p "$FLOW_BUILD"
run=$(realpath "$FLOW_BUILD")
cd "$run"
rm -rf release current in ./*.log ./*.out ./*.json ./*.yaml
mkdir release current in
start=$(date +%s)

# ----------------------------------------------------------------------------
# Sources of both trees
# ----------------------------------------------------------------------------

# Each tree gives its own package and submodules, packages first
command -v git > /dev/null || fail "git is not installed"
git -C "$root" rev-parse --quiet --verify "$release^{commit}" > /dev/null \
  || fail "no commit $release in $root"
mapfile -t released < <(git -C "$root" ls-tree --name-only "$release" rtl/ | grep '\.sv$')
[[ " ${released[*]} " == *" rtl/$module.sv "* ]] || fail "no rtl/$module.sv at $release"
for file in "${released[@]}"; do
  git -C "$root" show "$release:$file" > "release/${file#rtl/}" || fail "cannot read $file at $release"
done

for file in "${current_files[@]}"; do
  cp "$file" current/
done
[[ -f current/$module.sv ]] || fail "no $module.sv among the current sources"

tree_sources() {
  ls "$run/$1"/*_pkg.sv 2>/dev/null || true
  ls "$run/$1"/*.sv | grep -v '_pkg\.sv$'
}

# ----------------------------------------------------------------------------
# Settings of the level
# ----------------------------------------------------------------------------

query() {
  (cd "$root" && tclsh <<<"source flow/asap7.tcl; source $FLOW_SETTINGS; puts [join $1 \"\\n\"]")
}
mapfile -t liberty < <(query '[kit_liberty SS $cell_vts]')
scan_enable=$(query '$scan_enable')
if ((${#liberty[@]} == 0)) || [[ -z $scan_enable ]]; then
  fail "cannot read libraries and scan enable from $FLOW_SETTINGS"
fi

read -r -a clocks <<<"$EQCHECK_CLOCKS"

# Several clocks need the control rule off, so crossings and glitches
# between them are left to the sign-off checks.
control_rule=on
if ((${#clocks[@]} > 1)); then
  control_rule=off
fi

# ----------------------------------------------------------------------------
# Netlists and references
# ----------------------------------------------------------------------------

ref_options=(--top "$module" --threads "$THREADS")
for file in "${liberty[@]}"; do
  ref_options+=(--lib "$file")
done

for tree in release current; do
  mapfile -t sources < <(tree_sources $tree)
  if ! (cd "$root" && RTL_MODULE=$module RTL_SOURCES="${sources[*]}" RTL_CLOCKS="${clocks[*]}" \
        RTL_NETLIST="$run/in/$tree.v" gatesyn "$tools/synth_module.tcl") > "synth_$tree.log" 2>&1; then
    fail "no $tree netlist (see $run/synth_$tree.log)"
  fi
  if ! gatesyn ref "${ref_options[@]}" --findings "in/${tree}_ref.findings" -o "in/${tree}_ref.v" \
       "${sources[@]}" > "ref_$tree.log" 2>&1; then
    fail "no $tree reference (see $run/ref_$tree.log)"
  fi
done

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

quoted() {
  local list=() item
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "${list[*]}" | sed 's/,/, /g'
}

# Against the other tree's RTL each register is free, as in the level's
# proofs, because the checker pairs no gated register of a netlist with the
# RTL. Between the two netlists registers pair one to one, and the extra
# clock gates of a split are taken as copies of the gate they replace,
# which assumes that the copies power up alike.
against_rtl='mode: replace\ngolden_x: free\ncoarse_cells: true'
by_name='registers: paired\ncloned_gates: allow'

failed=0

# prove NAME TITLE GOLDEN CANDIDATE CLAIM: leaves the exit in status
prove() {
  local name=$1 title=$2 golden=$3 candidate=$4 claim=$5
  local began verdict seconds
  status=0
  sed -e "s|@GOLDEN@|$golden|" \
      -e "s|@CANDIDATE@|$candidate|" \
      -e "s|@TOP@|$module|" \
      -e "s|@LIBERTY@|$(quoted "${liberty[@]}")|" \
      -e "s|@CLAIM@|$claim|" \
      -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
      -e "s|@CONTROL_RULE@|$control_rule|" \
      -e "s|@SCAN_ENABLE@|$scan_enable|" \
      -e "s|@THREADS@|$THREADS|" \
      -e "s|@BUDGET@|$EQCHECK_BUDGET|" \
      -e "s|@NAME@|$name|" \
      "$tools/eqcheck_rtl_job.yaml" > "$name.yaml"

  # Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference,
  # so it fails like exit 1.
  began=$(date +%s)
  eqcheck --config "$name.yaml" > "$name.out" 2>&1 || status=$?
  seconds=$(( $(date +%s) - began ))
  verdict=$(grep -o 'Verdict: .*' "$name.out" | tail -1 || true)
  echo "eqcheck $module: $title, exit $status in ${seconds} s"
  echo "  ${verdict:-no verdict (see $run/$name.out)}"
  if ((status != 0)); then
    grep -E 'Found difference|suspect:|diagnosis:' "$name.out" | head -5 | sed -E 's/^(\[[^]]*\] ){3}/  /' || true
    failed=$((failed + 1))
  fi
}

prove release_rtl "current netlist against the RTL of $release" \
      "'in/release_ref.v', 'in/release_ref.v.boxes'" "'in/current.v', 'in/release_ref.v.boxes'" "$against_rtl"
prove current_rtl "netlist of $release against the current RTL" \
      "'in/current_ref.v', 'in/current_ref.v.boxes'" "'in/release.v', 'in/current_ref.v.boxes'" "$against_rtl"
prove registers "current netlist against that of $release, register by register" \
      "'in/release.v'" "'in/current.v'" "$by_name"

# The checker pairs a register that lost its name by its behaviour, so
# only clock gates may pair under another name
if ((status == 0)); then
  names_options=()
  for file in "${liberty[@]}"; do
    names_options+=(--lib "$file")
  done
  if ! python3 "$tools/eqcheck_names.py" registers.json in/release.v in/current.v "${names_options[@]}" > names.out 2>&1; then
    failed=$((failed + 1))
    echo "eqcheck $module: registers that pair under another name"
  fi
  sed 's/^/  /' names.out
fi

seconds=$(( $(date +%s) - start ))
if ((failed > 0)); then
  echo "eqcheck $module: FAIL, $failed checks failed against $release in ${seconds} s"
  exit 1
fi
echo "eqcheck $module: PASS, 3 proofs against $release in ${seconds} s"
