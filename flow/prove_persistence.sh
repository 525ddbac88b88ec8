#!/usr/bin/env bash
# Proves that the trigger's copy of the persistence field holds the same value
# at every decision slot whether it loads at the end of the frame or on every
# other edge (mutant 90 of ECO A). Arguments: the RTL list of a patched copy,
# the checker that binds the shadow register, and an output folder.
set -euo pipefail

rtl_list=$1
checker=$2
out=$3
rm -rf "$out"
mkdir -p "$out"

# The control unit's field register is cut to a free value every cycle, which
# only widens what the trigger can see. The start state is all zeros, as after
# reset, and the resets are taken as synchronous.
{
  printf '[options]\nmode prove\ntimeout 600\n\n[engines]\nabc pdr\n\n[script]\n'
  for lib in "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib; do
    echo "read_liberty -lib $lib"
  done
  printf 'read_slang --top lanciano_ddc --single-unit --ignore-timing'
  while read -r file; do
    [ -n "$file" ] && printf ' %s' "$(realpath "$file")"
  done < "$rtl_list"
  printf ' %s\n' "$(realpath "$checker")"
  printf '%s\n' proc flatten opt_clean 'cutpoint w:u_control.persistence' opt_clean \
    'select -set cone t:$check %ci*' 'delete @cone %n' 'zinit -all' async2sync opt_clean
} > "$out/proof.sby"

if (cd "$out" && sby -f proof.sby > sby.log 2>&1); then
  grep -m 1 'DONE' "$out/sby.log"
  echo "PASS persistence copy holds the same value at every slot with the enable of mutant 90"
else
  grep -E 'DONE|ERROR|Assert failed' "$out/sby.log" | head -n 5 || tail -n 5 "$out/sby.log"
  echo "FAIL persistence copy with the enable of mutant 90 (see $out/sby.log)"
  exit 1
fi
