#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [--top] [--reg-clk-chains 'INDEX...'] [--max-length N] [--no-capture] OUT_DIR NETLIST..." >&2
  exit 2
}

top_module=hough_part
defines=()
plusargs=()
reg_clk_mask=0
while [ $# -gt 0 ]; do
  case $1 in
    --top)
      top_module=ebsd_hough
      defines+=(-DTOP_LEVEL)
      shift ;;
    --reg-clk-chains)
      [ $# -ge 2 ] || usage
      for chain in ${2//,/ }; do
        reg_clk_mask=$((reg_clk_mask | 1 << chain))
      done
      shift 2 ;;
    --max-length)
      [ $# -ge 2 ] || usage
      plusargs+=("+max_length=$2")
      shift 2 ;;
    --no-capture)
      plusargs+=(+no_capture)
      shift ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
out=$1
shift
netlists=("$@")
here=$(dirname "$0")
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# inputs
stdcell=$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${netlists[@]}" "$stdcell" "${models[@]}" "$here/scan_shift_tb.sv"; do
  if [ ! -r "$file" ]; then
    echo "SCAN SHIFT FAIL: cannot read $file"
    exit 1
  fi
  echo "read $file"
done
mkdir -p "$out"

# cell models
# The kit's flops switch Q with no delay. Behind a clock tree of zero-delay
# buffers a flop late on the tree can then take its neighbour's new value and
# a bit is lost, so every flop gets 0.1 ns from clock to Q in a private copy.
sed '/^module sg13g2_s\{0,1\}df/,/^endmodule/ s/^\([[:space:]]*\)buf (Q/\1buf #0.1 (Q/' \
  "$stdcell" >"$out/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell.v" || true)
if [ "$delayed" -eq 0 ]; then
  echo "SCAN SHIFT FAIL: no flop output found to delay in $stdcell"
  exit 1
fi

# scan flops per level, partitions counted once per instance
flop_count() {
  cat "${netlists[@]}" | awk -v top="$1" -v pattern="$2" '
    function count(module,   total, key, parts) {
      total = cells[module]
      for (key in uses) {
        split(key, parts, SUBSEP)
        if (parts[1] == module && parts[2] in defined)
          total += uses[key] * count(parts[2])
      }
      return total
    }
    $1 == "module" { name = $2; sub(/\(.*/, "", name); defined[name] = 1; next }
    $1 == "endmodule" { name = ""; next }
    name != "" && $3 ~ /^\(/ {
      uses[name, $1]++
      if ($1 ~ pattern)
        cells[name]++
    }
    END { print count(top) + 0 }'
}
scan_flops=$(flop_count "$top_module" '^sg13g2_sdf')
other_flops=$(flop_count "$top_module" '^sg13g2_df')
echo "$top_module: $scan_flops scan flops, $other_flops other flops"

# compile
# FUNCTIONAL selects the behavioural body of the SRAM models.
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$here/scan_shift_tb.sv" "${netlists[@]}" "$out/sg13g2_stdcell.v" "${models[@]}" \
    >"$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20
  echo "SCAN SHIFT FAIL: iverilog could not compile the sources"
  exit 1
fi

# simulate
# vvp walks most of a large netlist on every clock edge, and huge pages for
# its heap cut the run time by about a third.
status=0
GLIBC_TUNABLES=glibc.malloc.hugetlb=1 timeout 1200 vvp -n "$out/scan_shift.vvp" +scan_flops="$scan_flops" \
  +reg_clk_chains="$(printf '%x' "$reg_clk_mask")" "${plusargs[@]}" \
  >"$out/run.log" 2>&1 || status=$?
grep -v -e '^VCD info' -e '\$finish called' "$out/run.log" | tail -n 30
if [ $status -ne 0 ] || grep -q '^SCAN SHIFT FAIL' "$out/run.log" || ! grep -qx 'SCAN SHIFT PASS' "$out/run.log"; then
  echo "SCAN SHIFT FAIL: see $out/run.log (vvp exit status $status)"
  exit 1
fi
