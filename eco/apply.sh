#!/usr/bin/env bash
# Copies the released sources into an ECO folder and applies eco/*.patch
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/eco1}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb design.json "$out/"
for patch in eco/*.patch; do
  patch -d "$out" -p1 -s --no-backup-if-mismatch < "$patch"
done

# Sources named from the project's root
sed -i -e "s#\"rtl/#\"$out/rtl/#" -e "s#\"tb/#\"$out/tb/#" "$out/design.json"
sed -i -e "s#\`include \"tb/#\`include \"$out/tb/#" "$out"/tb/*.sv "$out"/tb/*.svh
