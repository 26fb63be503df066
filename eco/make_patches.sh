#!/usr/bin/env bash
# Write the change's patches from an edited copy
#
# Usage: eco/make_patches.sh [--prefix NAME_] COPY [PART ...]
# COPY holds rtl/, model/ and tb/ as edited; PART is rtl, model or tb (all
# three when none is named). With --prefix the patches are eco/NAME_PART.patch. Each patch is a unified diff of one frozen part
# against the copy, with fixed labels so that it does not change when only
# file dates do. make eco-src applies them to a copy in build/eco/src.
set -eu
cd "$(dirname "$0")/.."
prefix=""
if [ "${1:-}" = "--prefix" ]; then
  prefix=$2
  shift 2
fi
copy=$1
shift
parts=${*:-rtl model tb}

patch_of() {
  local name=$1
  shift
  local out=eco/$prefix$name.patch
  : > "$out"
  for file in "$@"; do
    diff -uN --label "a/$file" --label "b/$file" "$file" "$copy/$file" >> "$out" || [ $? -eq 1 ]
  done
  echo "make_patches: $out, $(grep -c '^@@' "$out") hunks"
}

for part in $parts; do
  case $part in
    rtl) patch_of rtl $(ls rtl/*.sv) ;;
    model) patch_of model model/pmr_model_pkg.sv ;;
    tb) patch_of tb tb/pmr_tb.sv ;;
    *) echo "make_patches: unknown part $part" >&2; exit 1 ;;
  esac
done
