#!/usr/bin/env bash
# ============================================================================
# sdc_copy.sh : constraint files of a folder with the files they source
# ============================================================================
#
# Usage: sdc_copy.sh --list FOLDER
#        sdc_copy.sh [--no-drivers] FOLDER DESTINATION
#
# Takes every .sdc file of FOLDER and every file that one of them sources
# beside itself ([file join [file dirname [info script]] ...]), at any
# depth, and lists them or copies each to its place relative to FOLDER
# under DESTINATION. A source by absolute path is left out. --no-drivers
# drops the set_driving_cell lines. A missing file fails.
set -euo pipefail

list=0
filter=(cat)
while [[ ${1:-} == --* ]]; do
  case $1 in
    --list) list=1 ;;
    --no-drivers) filter=(sed '/set_driving_cell/d') ;;
    *) echo "sdc_copy.sh: unknown option $1" >&2; exit 1 ;;
  esac
  shift
done
folder=$1
destination=${2:-}

shopt -s nullglob
queue=("$folder"/*.sdc)
if ((${#queue[@]} == 0)); then
  echo "sdc_copy.sh: no constraint files in $folder" >&2
  exit 1
fi

declare -A seen
files=()
while ((${#queue[@]})); do
  file=$(realpath -m --relative-to=. "${queue[0]}")
  queue=("${queue[@]:1}")
  [[ -n ${seen[$file]:-} ]] && continue
  seen[$file]=1
  if [[ ! -f $file ]]; then
    echo "sdc_copy.sh: missing $file" >&2
    exit 1
  fi
  files+=("$file")
  while read -r parts; do
    queue+=("$(dirname "$file")/${parts// //}")
  done < <(sed -n 's/^[[:space:]]*source[[:space:]]*\[file join \[file dirname \[info script\]\][[:space:]]*\([^]]*\)\].*/\1/p' "$file")
done

if ((list)); then
  printf '%s\n' "${files[@]}"
  exit 0
fi

for file in "${files[@]}"; do
  target=$destination/$(realpath -m --relative-to="$folder" "$file")
  mkdir -p "$(dirname "$target")"
  "${filter[@]}" "$file" > "$target"
done
