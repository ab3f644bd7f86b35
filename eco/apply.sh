#!/usr/bin/env bash
# Copies the released sources into an ECO folder and applies the ECO's patches:
#   eco/apply.sh [OUT]                ECO 1: eco/*.patch (default OUT build/eco1)
#   eco/apply.sh --eco2 [OUT]         ECO 2: eco/*.patch, then eco/eco2/*.patch (default OUT build/eco2)
#   eco/apply.sh --eco3 [OUT]         ECO 3: ECO 2's patches, then eco/eco3/*.patch (default OUT build/eco3)
#   eco/apply.sh --eco4 [OUT]         ECO 4: ECO 3's patches, then eco/eco4/*.patch (default OUT build/eco4)
# With --tests-only, the last ECO's RTL patches are left out: ECO 1 applies eco/tb_*.patch alone,
# ECO 2 applies all of ECO 1's and then eco/eco2/tb_*.patch (its cases on release 1.1's RTL),
# ECO 3 all of ECO 2's and then eco/eco3/tb_*.patch (its cases on release 1.2's RTL),
# ECO 4 all of ECO 3's and then eco/eco4/tb_*.patch (its cases on release 1.3's RTL).
set -euo pipefail
cd "$(dirname "$0")/.."
eco=1
tests_only=0
out=
for arg in "$@"; do
  case $arg in
    --tests-only) tests_only=1 ;;
    --eco2) eco=2 ;;
    --eco3) eco=3 ;;
    --eco4) eco=4 ;;
    *) out=$arg ;;
  esac
done

if [ $eco = 1 ]; then
  out=${out:-build/eco1}
  if [ $tests_only = 1 ]; then patches=(eco/tb_*.patch); else patches=(eco/*.patch); fi
elif [ $eco = 2 ]; then
  out=${out:-build/eco2}
  if [ $tests_only = 1 ]; then patches=(eco/*.patch eco/eco2/tb_*.patch); else patches=(eco/*.patch eco/eco2/*.patch); fi
elif [ $eco = 3 ]; then
  out=${out:-build/eco3}
  if [ $tests_only = 1 ]; then
    patches=(eco/*.patch eco/eco2/*.patch eco/eco3/tb_*.patch)
  else
    patches=(eco/*.patch eco/eco2/*.patch eco/eco3/*.patch)
  fi
else
  out=${out:-build/eco4}
  if [ $tests_only = 1 ]; then
    patches=(eco/*.patch eco/eco2/*.patch eco/eco3/*.patch eco/eco4/tb_*.patch)
  else
    patches=(eco/*.patch eco/eco2/*.patch eco/eco3/*.patch eco/eco4/*.patch)
  fi
fi

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model design.json "$out/"
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || { echo "apply.sh: no patch $patch" >&2; exit 1; }
  patch -d "$out" -p1 -s --no-backup-if-mismatch < "$patch"
done

# Sources named from the project's root
sed -i -e "s#\"rtl/#\"$out/rtl/#" -e "s#\"tb/#\"$out/tb/#" "$out/design.json"
sed -i -e "s#\`include \"tb/#\`include \"$out/tb/#" "$out"/tb/*.sv "$out"/tb/*.svh
