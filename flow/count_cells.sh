#!/bin/sh
# Standard cells of a Yosys statistics report, with and without buffers and
# ties, for each module it lists; the last line is the whole design
awk 'function flush() {
       if (name != "") {
         printf "%-14s %8d %8d %8d %12.0f\n", name, all, logic, flops, area
         total_all += all; total_logic += logic; total_flops += flops; total_area += area
       }
       all = 0; logic = 0; flops = 0; area = 0
     }
     /^=== design hierarchy ===/ { flush(); name = ""; done = 1 }
     /^=== / && !done {
       flush()
       name = $2
       sub(/\$.*/, "", name)
       sections++
     }
     !done && $NF ~ /^sg13g2_/ && $NF !~ /^sg13g2_IOPad/ && $1 ~ /^[0-9]+$/ {
       all += $1
       area += $2
       if ($NF !~ /^sg13g2_(buf|tie)/) logic += $1
       if ($NF ~ /^sg13g2_s?df/) flops += $1
     }
     BEGIN { printf "%-14s %8s %8s %8s %12s\n", "module", "cells", "logic", "flops", "area_um2" }
     END {
       flush()
       if (sections > 1) printf "%-14s %8d %8d %8d %12.0f\n", "total", total_all, total_logic, total_flops, total_area
       printf "synth_cells %d\nlogic_cells %d\n", total_all, total_logic
     }' "$1"
