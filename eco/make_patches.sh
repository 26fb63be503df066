#!/usr/bin/env bash
# Write the ECO's patches from an edited copy
#
# Usage: eco/make_patches.sh COPY
# COPY holds rtl/, model/ and tb/ as edited; each patch is a unified diff of
# one frozen part against the copy, with fixed labels so that it does not
# change when only file dates do.
set -eu
cd "$(dirname "$0")/.."
copy=$1

patch_of() {
  local name=$1
  shift
  local out=eco/$name.patch
  : > "$out"
  for file in "$@"; do
    diff -uN --label "a/$file" --label "b/$file" "$file" "$copy/$file" >> "$out" || [ $? -eq 1 ]
  done
  echo "make_patches: $out, $(grep -c '^@@' "$out") hunks"
}

patch_of rtl $(ls rtl/*.sv)
patch_of model model/pmr_model_pkg.sv
patch_of tb tb/pmr_tb.sv
