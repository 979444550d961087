#!/bin/bash
# Copies of the patched RTL with one wrong edit each, for make eco-formal-bad
# usage: bad_rtl.sh PATCHED_RTL_DIR OUT_DIR
set -euo pipefail

source=$1
out=$2

# NAME FILE SED_EXPRESSION, the expression must change exactly one line
edit() {
  local name=$1 file=$2 expression=$3
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp "$source"/*.sv "$out/$name/"
  sed -i "$expression" "$out/$name/$file"
  local changed
  changed=$(diff "$source/$file" "$out/$name/$file" | grep -c '^>' || true)
  if [ "$changed" != 1 ]; then
    echo "bad_rtl.sh: edit $name changed $changed lines of $file" >&2
    exit 1
  fi
}

# Counter
edit no_saturation sch_csr.sv "s/forced_window \&\& pim_forced_q != '1)/forced_window)/"
edit clear_wins sch_csr.sv "s/pim_forced_q <= {15'd0, forced_window};/pim_forced_q <= '0;/"
edit double_step sch_csr.sv "s/pim_forced_q <= pim_forced_q + 16'd1;/pim_forced_q <= pim_forced_q + 16'd2;/"
edit no_reset sch_csr.sv "s/^      pim_forced_q <= '0;/      pim_forced_q <= pim_forced_q;/"
edit read_high sch_csr.sv "s/read_value = {16'd0, pim_forced_q};/read_value = {pim_forced_q, pim_forced_q};/"
edit clear_address sch_csr.sv "s/do_write \&\& address_q == ADDR_PIM_FORCED/do_write \&\& address_q == ADDR_SETS_DONE/"

# Pulse
edit idle_counted sch_pim_window.sv "s/forced_window_q <= request \&\& !normal_empty;/forced_window_q <= request;/"
edit never_pulsed sch_pim_window.sv "s/forced_window_q <= request \&\& !normal_empty;/forced_window_q <= 1'b0;/"
