#!/usr/bin/env bash
# ============================================================================
# setup.sh : install the Debian packages that the project uses
# ============================================================================
set -euo pipefail

packages=(python3-docutils)

missing=()
for package in "${packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done

if ((${#missing[@]})); then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi

# Tools that come with the machine
for tool in signoff verilator yosys openroad klayout; do
  command -v "$tool" >/dev/null || { echo "setup: $tool is not installed" >&2; exit 1; }
done
