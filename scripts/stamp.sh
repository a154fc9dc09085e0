#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================
#
# Usage: stamp.sh STAMP [-s TEXT]... FILE...
#
# Writes the MD5 sum of the named files (and of any -s text) to STAMP, but
# only when it differs from the sum already there. The stamp's date then
# moves only when an input's content moves, and make rebuilds on content.
set -euo pipefail

stamp=$1
shift

sums=$(mktemp)
trap 'rm -f "$sums"' EXIT

while (($#)); do
  if [[ $1 == -s ]]; then
    printf 'text %s\n' "$2" >>"$sums"
    shift 2
    continue
  fi
  if [[ ! -f $1 ]]; then
    echo "stamp.sh: missing input $1" >&2
    exit 1
  fi
  printf '%s %s\n' "$(md5sum <"$1" | cut -d' ' -f1)" "$1" >>"$sums"
  shift
done

mkdir -p "$(dirname "$stamp")"
if [[ -f $stamp ]] && cmp -s "$sums" "$stamp"; then
  exit 0
fi
cp "$sums" "$stamp"
