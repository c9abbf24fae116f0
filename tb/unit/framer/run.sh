#!/bin/sh
# unit benches of the framer, register block and memory wrappers
# SEED, BUILD_DIR and WORD_WIDTH may be set in the environment
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_framer}
seed=${SEED:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
package=$root/rtl/xsm_pkg.sv

# WORD_WIDTH=N runs the benches on a copy of the package at that width
if [ -n "$WORD_WIDTH" ]; then
  build=$build/width_$WORD_WIDTH
  mkdir -p "$build"
  sed "s/localparam int WORD_WIDTH = [0-9]*;/localparam int WORD_WIDTH = $WORD_WIDTH;/" \
    "$root/rtl/xsm_pkg.sv" > "$build/xsm_pkg.sv"
  package=$build/xsm_pkg.sv
fi
mkdir -p "$build"

# the kit's clock gate model needs the primitives of the INVBUF file
files="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $package $root/rtl/xsm_clock_gate.sv $root/rtl/xsm_sync.sv \
  $root/rtl/xsm_sram_256x128.sv $root/rtl/xsm_sram_256x64.sv $root/rtl/xsm_sram_256x32.sv \
  $root/rtl/xsm_regfile_128x64.sv $root/rtl/xsm_regfile_64x64.sv \
  $root/rtl/xsm_framer_multiply.sv $root/rtl/xsm_framer.sv $root/rtl/xsm_registers.sv \
  $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram_256x64.sv \
  $root/tb/models/fakeram7_256x32.sv $root/tb/models/fakeregfile_128x64.sv \
  $root/tb/models/fakeregfile_64x64.sv"

for top in wrappers_tb framer_tb; do
  log="$build/$top.log"
  verilator --binary --timing -j 2 --threads 1 --timescale 1ps/1ps -Wno-fatal \
    --x-assign unique --x-initial unique --top-module $top -Mdir "$build/$top" \
    $files "$root/tb/unit/framer/$top.sv" > "$build/$top.build.log" 2>&1 \
    || { cat "$build/$top.build.log"; exit 1; }
  "$build/$top/V$top" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
  grep -v "^- " "$log"
  grep -q "^PASS" "$log"
done
