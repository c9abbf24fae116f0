#!/usr/bin/env bash
# FFT unit testbench in Verilator, bit-exact against model/xsm_model.py.
# usage: tb/unit/fft/run.sh [--width N] [--seed N] [--rtl DIR]
# --width builds a private package and twiddle table in the build folder.
# --rtl takes the FFT sources (xsm_fft*.sv) from another folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
width=""
seed=1
rtl=$root/rtl

while [ $# -gt 0 ]; do
  case $1 in
    --width) width=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    --rtl)   rtl=$(cd "$2" && pwd); shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

package_width=$(sed -n 's/.*WORD_WIDTH *= *\([0-9]*\);.*/\1/p' "$root/rtl/xsm_pkg.sv")
width=${width:-$package_width}
build=$root/build/unit_fft/w$width
mkdir -p "$build/src"

# package and twiddle table for this width
sed "s/WORD_WIDTH *= *[0-9]*;/WORD_WIDTH = $width;/" "$root/rtl/xsm_pkg.sv" > "$build/src/xsm_pkg.sv"
python3 "$root/scripts/gen_twiddle_rom.py" --package "$build/src/xsm_pkg.sv" --output "$build/src/xsm_twiddle_rom.sv"
if [ "$width" = "$package_width" ] && ! cmp -s "$build/src/xsm_twiddle_rom.sv" "$root/rtl/xsm_twiddle_rom.sv"; then
  echo "rtl/xsm_twiddle_rom.sv is stale, run scripts/gen_twiddle_rom.py" >&2
  exit 1
fi

python3 "$root/tb/unit/fft/gen_vectors.py" --width "$width" --seed "$seed" --out "$build"

sources=(
  "$build/src/xsm_pkg.sv"
  "$build/src/xsm_twiddle_rom.sv"
  "$rtl/xsm_fft_butterfly.sv"
  "$rtl/xsm_fft_flop_stage.sv"
  "$rtl/xsm_fft_memory_stage.sv"
  "$rtl/xsm_fft_twiddle.sv"
  "$rtl/xsm_fft.sv"
  "$root/rtl/xsm_regfile_128x64.sv"
  "$root/rtl/xsm_regfile_64x64.sv"
  "$root/rtl/xsm_clock_gate.sv"
  "$root/tb/models/fakeregfile_128x64.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv"
  "$root/tb/unit/fft/regfile_access_check.sv"
  "$root/tb/unit/fft/tb_xsm_fft.sv"
)

rm -rf "$build/obj"
verilator --binary --timing --timescale 1ps/1ps -j 2 --threads 1 \
  --top-module tb_xsm_fft -Mdir "$build/obj" "${sources[@]}" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log" >&2; exit 1; }

"$build/obj/Vtb_xsm_fft" +vectors="$build" +seed="$seed" | tee "$build/sim.log"
