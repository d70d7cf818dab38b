#!/usr/bin/env bash
# usage: run.sh rtl [RTL_DIR] | run.sh netlist NETLIST
set -euo pipefail

mode=${1:?rtl or netlist}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_X_BUILD:-$root/build/reset_x}/$mode
mkdir -p "$build"

: "${PDK_ROOT:?}" "${FLOW_HOME:?}"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
models=("$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "$stdcell" "$io" "${models[@]}"; do
  [ -f "$file" ] || { echo "RESET-X FAIL: missing $file"; exit 1; }
done

case $mode in
  rtl)
    rtl_dir=${2:-$root/rtl}
    design=$(python3 -c "import json, sys; print(' '.join(f.split('/')[-1] for f in json.load(open(sys.argv[1]))['files'] if not f.endswith('/rx_afe.sv')))" "$root/design.json")
    sources=()
    for file in $design; do
      sources+=("$rtl_dir/$file")
    done
    core_reset=dut.u_clk_rst.rst_core_n

    # The RTL drives the chip's outputs from variables, which Icarus cannot join to the kit's
    # inout pad pin, so the RTL runs with a copy in which input and output pads give it a direction.
    awk '/^module sg13g2_IOPadOut[0-9]+mA /{dir="output"} /^module sg13g2_IOPadIn /{dir="input"}
         /^endmodule/{dir=""} dir != "" && /^\tinout pad;/{sub(/inout/, dir)} {print}' "$io" > "$build/sg13g2_io.v"
    cells=("$stdcell" "$build/sg13g2_io.v")
    ;;
  netlist)
    sources=("${2:?netlist}")
    core_reset=dut.rst_core_n

    # Q gets 0.1 ns, because with zero delay a flop behind a clock gate takes its neighbour's new value.
    sed 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' "$stdcell" > "$build/sg13g2_stdcell.v"
    cells=("$build/sg13g2_stdcell.v" "$io")
    ;;
  *)
    echo "RESET-X FAIL: unknown mode $mode"
    exit 1
    ;;
esac

# build
if ! iverilog -g2012 -DFUNCTIONAL -DCORE_RESET="$core_reset" -s reset_x_tb -o "$build/sim.vvp" \
    "$root/tb/rx_link_pkg.sv" "$root/tb/rx_afe_model.sv" "${sources[@]}" "${models[@]}" "${cells[@]}" \
    "$root/scripts/reset_x/reset_x_tb.sv" > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | head -20
  echo "RESET-X FAIL: compile, see $build/compile.log"
  exit 1
fi

# run and judge
status=0
(cd "$build" && timeout 900 vvp -n sim.vvp) > "$build/sim.log" 2>&1 || status=$?
grep -E "^(UNKNOWN|CHECKPOINT|core reset|RESET-X)" "$build/sim.log" | head -60
if [ "$status" -ne 0 ] || [ "$(grep -c '^RESET-X PASS' "$build/sim.log")" -ne 1 ] || grep -q "^RESET-X FAIL" "$build/sim.log"; then
  echo "RESET-X FAIL: $mode, see $build/sim.log"
  exit 1
fi
echo "RESET-X PASS: $mode"
