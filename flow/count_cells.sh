#!/bin/sh
# Standard cells of the synthesized netlist, with and without buffers and ties
awk '$NF ~ /^sg13g2_/ && $NF !~ /^sg13g2_IOPad/ && $1 ~ /^[0-9]+$/ {
       all += $1
       if ($NF !~ /^sg13g2_(buf|tie)/) logic += $1
     }
     END { printf "synth_cells %d\nlogic_cells %d\n", all, logic }' "$1"
