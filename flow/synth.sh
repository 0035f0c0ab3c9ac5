#!/usr/bin/env bash
# usage: flow/synth.sh OUTDIR [TOP]
set -euo pipefail
out=$1; top=${2:-jc_top}
mkdir -p "$out"
export TMPDIR=/tmp

make -s --no-print-directory top-sources > "$out/sources.txt"
grep '^sim/stub/' "$out/sources.txt" > "$out/stand-ins.txt" || true
hash=$( (cat flow/synth.sh; xargs -a "$out/sources.txt" cat) | sha256sum | cut -c1-16)
if [ -f "$out/$top.json" ] && [ "$(cat "$out/synth.hash" 2>/dev/null)" = "$hash" ]; then
  echo "synth: $top up to date ($hash)"
  exit 0
fi
rm -f "$out/synth.hash"

# A synchronous reset is kept on the flops' LSR only where at least 256 flops
# share it, and is made in LUTs elsewhere. Every flop of a tile must share
# its clock and LSR, so each reset set takes whole tiles, and with 353 such
# sets at 881dd2d (271 of at most eight flops) the static placer filled every
# tile with flops and its strict legaliser searched without end for a free
# one (runs/place-a0822a7.md). The call is synth_ecp5's own map_ffs step with
# that limit added.
# The slices' wide-function multiplexers (PFUMX, L6MUX21) are not used.
# At a819a76 the image packed into 71,061 LUT sites with them and 72,016
# without, but ABC's &mfs step had aborted there; at 38d0065 it packs into
# 66,446 sites without them against 66,631 with them, and without them no
# LUT pair is tied to one slice by its multiplexer, which leaves the static
# placer's legaliser the freedom of every LUT (runs/release.md).
yosys -l "$out/synth.log" -q -p "
  read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v $(tr '\n' ' ' < "$out/sources.txt") --top $top;
  synth_ecp5 -nowidelut -top $top -run begin:map_ffs;
  dfflegalize -minsrst 256 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x;
  synth_ecp5 -nowidelut -top $top -run map_ffs: -json $out/$top.json;
  tee -o $out/stat.txt stat"

echo "$hash" > "$out/synth.hash"
