#!/usr/bin/env bash
# ============================================================================
# cell_mix.sh : cell count and threshold mix of a netlist
# ============================================================================

set -euo pipefail
netlist=$1/synth.v

grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)\s' "$netlist" | awk '
  { cells++; split($1, part, "_"); vt = part[length(part)]; count[vt]++ }
  /DFF|SDF/ { flops++ }
  END {
    printf "cells %d  flops %d\n", cells, flops
    printf "RVT %.1f%%  LVT %.1f%%  SLVT %.1f%%\n", 100 * count["R"] / cells, 100 * count["L"] / cells, 100 * count["SL"] / cells
    if (count["SL"] > 0.28 * cells) { print "SLVT above 28% of cells"; exit 1 }
  }' | tee "$1/cell_mix.txt"
{ grep -c '^\s*fakeram_256x128\s' "$netlist" || true; } | sed 's/^/macros /' | tee -a "$1/cell_mix.txt"
