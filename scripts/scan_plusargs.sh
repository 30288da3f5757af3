#!/usr/bin/env bash
# ======================================================================
# scan_plusargs.sh : shift test settings from the chain record
# ======================================================================
# usage: scripts/scan_plusargs.sh CHAINS_TSV [CHAIN_COUNT]
set -uo pipefail
chains=${1:?chain record required}
chain_count=${2:-16}

# Every chain must be listed with positions 0 to length - 1 on one clock.
awk -F '\t' -v count=$chain_count '
  function error(message) { print "ERROR " message; bad = 1; exit 1 }
  NR == 1 {
    if ($0 != "chain\tposition\tclock\tinstance") error("header " $0)
    next
  }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { error("line " NR ": " $0) }
  {
    chain = $1 + 0
    if (chain >= count)                             error("chain " chain " out of range")
    if ($2 + 0 != length_of[chain])                 error("chain " chain " position " $2 " out of order")
    if ($3 != "clk" && $3 != "csr_clk")             error("chain " chain " on clock " $3)
    if (chain in clock_of && clock_of[chain] != $3) error("chain " chain " on two clocks")
    clock_of[chain] = $3
    length_of[chain]++
  }
  END {
    if (bad) exit 1
    mask = 0
    for (chain = 0; chain < count; chain++) {
      if (!(chain in clock_of)) error("chain " chain " not listed")
      printf "+length%d=%d ", chain, length_of[chain]
      if (clock_of[chain] == "csr_clk") mask += 2 ^ chain
    }
    printf "+csr_chains=%x\n", mask
  }
' "$chains"
