#!/usr/bin/env bash
# Copies the released sources into an ECO folder and applies eco/*.patch, or with --tests-only the test patches (eco/tb_*.patch) alone
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/eco1
patches=(eco/*.patch)
for arg in "$@"; do
  case $arg in
    --tests-only) patches=(eco/tb_*.patch) ;;
    *) out=$arg ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model design.json "$out/"
for patch in "${patches[@]}"; do
  patch -d "$out" -p1 -s --no-backup-if-mismatch < "$patch"
done

# Sources named from the project's root
sed -i -e "s#\"rtl/#\"$out/rtl/#" -e "s#\"tb/#\"$out/tb/#" "$out/design.json"
sed -i -e "s#\`include \"tb/#\`include \"$out/tb/#" "$out"/tb/*.sv "$out"/tb/*.svh
