#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# --rtl DIR reads the design files from another tree with the same layout
rtl_root=$root
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl_root=$(cd "$2" && pwd) || exit 2
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      echo "usage: $0 [--rtl DIR] [+frame_out]"
      exit 2
      ;;
  esac
done

out=$root/build/xcheck
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"

# COMPILE
sources=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  sources+=("$rtl_root/$name")
done

if ! iverilog -g2012 -s fec_top_xcheck -o "$out/xcheck.vvp" \
    "${sources[@]}" tb/models/*.sv tests/xcheck/fec_top_xcheck.sv > "$out/compile.log" 2>&1; then
  # Icarus notes every always block whose sensitivity it widens, which is harmless
  grep -v "sorry: constant selects" "$out/compile.log" | head -40
  echo "XCHECK FAIL: iverilog could not compile the design, see $out/compile.log"
  exit 1
fi

# SIMULATE
timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$out/xcheck.log"

if ! grep -q "^XCHECK PASS" "$out/xcheck.log"; then
  grep -q "^XCHECK FAIL" "$out/xcheck.log" || echo "XCHECK FAIL: the simulation ended without a verdict"
  exit 1
fi
