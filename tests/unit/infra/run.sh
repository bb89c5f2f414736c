#!/usr/bin/env bash
# Unit benches of the clock controller, output FIFO and register block.
#   tests/unit/infra/run.sh          every run, fails unless each ends in BENCH PASS
#   tests/unit/infra/run.sh bad      each planted RTL fault and each bad bench input must make its run fail
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/infra
BUILD=$ROOT/build/infra/bench
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Combinational kit cells come from the kit's Verilog; the sequential ones from
# kit_cells.v, since the kit's UDP models of those race under Verilator.
KIT_CELLS="$HERE/kit_cells.v $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

sources() {
  local rtl=$1
  case $2 in
    fifo) echo "$rtl/rcd_pkg.sv $rtl/rcd_sync2.sv $rtl/rcd_rst_sync.sv $rtl/rcd_sram_32x46.sv $rtl/rcd_fifo_write.sv $rtl/rcd_fifo_read.sv $rtl/rcd_out_fifo.sv $HERE/fakeregfile_32x46_strict.v" ;;
    occ)  echo "$rtl/rcd_pkg.sv $rtl/rcd_sync2.sv $rtl/rcd_clock_gate.sv $rtl/rcd_occ_mux.sv $rtl/rcd_occ.sv" ;;
    regs) echo "$rtl/rcd_pkg.sv $rtl/rcd_sync2.sv $rtl/rcd_rst_sync.sv $rtl/rcd_clock_gate.sv $rtl/rcd_reg_port.sv $rtl/rcd_reg_file.sv $rtl/rcd_regs.sv" ;;
  esac
}

build() {
  local bench=$1 rtl=$2 out=$3
  mkdir -p "$out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module ${bench}_tb --Mdir "$out" -o ${bench}_tb \
    $KIT_CELLS $(sources "$rtl" $bench) $HERE/${bench}_tb.sv > "$out/build.log" 2>&1
}

run() {
  local binary=$1
  shift
  (cd "$ROOT" && timeout 120 "$binary" "$@" 2>&1) | grep -v '^- ' | tail -n 40
}

# RUNS
FIFO_RUNS=(
  "+test=random"
  "+test=random +seed=2 +wr_ps=1667"
  "+test=random +seed=3 +rd_ps=2900"
  "+test=overflow"
  "+test=resets"
  "+test=resets +seed=4 +wr_ps=1667 +rd_ps=1000"
  "+test=stopped"
)
OCC_RUNS=(
  "+fast_ps=1053"
  "+fast_ps=1176 +seed=4"
  "+fast_ps=1250 +seed=2"
  "+fast_ps=1667 +seed=3"
)
REGS_RUNS=(
  "+test=map"
  "+test=status"
  "+test=stopped"
  "+test=resets"
  "+test=resets +seed=2 +rclk_ps=1667"
  "+test=ta_bytes"
  "+test=ta_bytes +seed=2 +rclk_ps=1667"
)

# PLANTED FAULTS
# file @ text @ replacement @ bench @ run
BAD=(
  "rcd_fifo_read.sv@assign cb_valid = present_q & rst_n_direct;@assign cb_valid = present_q;@fifo@+test=resets"
  "rcd_fifo_read.sv@assign ram_re = ready & peer_ready &@assign ram_re = ready &@fifo@+test=stopped"
  "rcd_fifo_write.sv@assign room_two = used < 6'd31;@assign room_two = used < 6'd32;@fifo@+test=overflow"
  "rcd_occ.sv@if (count_q[0] == two_pulses)@if (count_q[0] != two_pulses)@occ@+fast_ps=1053"
  "rcd_occ.sv@4'(OCC_WAIT_CYCLES - 1)@4'(OCC_WAIT_CYCLES - 9)@occ@+fast_ps=1053"
  "rcd_reg_file.sv@assign ack = ack_q & rst_n_direct;@assign ack = ack_q;@regs@+test=stopped"
  "rcd_reg_port.sv@~ack_sync & ~reg_ack_q & reg_req@~ack_sync & reg_req@regs@+test=resets"
  "rcd_reg_file.sv@(status_q & ~req_wdata[13:8]) | status_set@status_q & ~req_wdata[13:8]@regs@+test=status"
  "rcd_reg_file.sv@st_dropped && drop_count_q != 16'hFFFF@st_dropped@regs@+test=status"
  "rcd_reg_file.sv@drop_count_q <= drop_count_q + 16'd1;@drop_count_q <= (drop_count_q + 16'd1) & 16'h7FFF;@regs@+test=status"
  "rcd_sram_32x46.sv@.ren_in    (rd_en),@.ren_in    (~rd_en),@fifo@+test=random"
  "rcd_fifo_write.sv@(ent_data | last_mask)@(ent_data | last_mask | 46'd4)@fifo@+test=overflow"
  "rcd_reg_file.sv@read_value = {19'd0, ta_bytes_q};@read_value = {19'd0, ta_done ? ta_count : ta_bytes_q};@regs@+test=ta_bytes"
  "rcd_reg_file.sv@ta_bytes_q <= '0;@ta_bytes_q <= ta_bytes_q;@regs@+test=ta_bytes"
  "rcd_fifo_write.sv@if (2'(n) <= ent_data[45:44]) begin@if (1'b1) begin@fifo@+test=random"
  "rcd_fifo_write.sv@ta_done_q <= count_we & (ent_last | close_early);@ta_done_q <= count_we & ent_last;@fifo@+test=overflow"
)

# BAD BENCH INPUTS
# bench @ run, each failing on the unchanged RTL
BAD_ARGS=(
  "regs@+test=ta_bytes +ta_new_in_update"
)

failed=0
if [ "${1:-}" = bad ]; then
  for entry in "${BAD[@]}"; do
    IFS='@' read -r file text replacement bench args <<< "$entry"
    rtl=$BUILD/bad/rtl
    rm -rf "$rtl"
    mkdir -p "$rtl"
    cp "$ROOT"/rtl/*.sv "$rtl"/
    if ! python3 - "$rtl/$file" "$text" "$replacement" <<'EOF'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(1)
open(path, "w").write(source.replace(text, replacement))
EOF
    then
      echo "FAIL  planted fault not found in $file: $text"
      failed=1
      continue
    fi
    build $bench "$rtl" "$BUILD/bad/$bench" || { echo "FAIL  build of $bench with the fault"; failed=1; continue; }
    result=$(run "$BUILD/bad/$bench/${bench}_tb" $args | grep -m1 'BENCH FAIL')
    if [ -n "$result" ]; then
      echo "ok    $file: $text -> caught by $bench $args: $result"
    else
      echo "FAIL  $file: $text -> not caught by $bench $args"
      failed=1
    fi
  done
  for entry in "${BAD_ARGS[@]}"; do
    IFS='@' read -r bench args <<< "$entry"
    build $bench "$ROOT/rtl" "$BUILD/$bench" || { echo "FAIL  build of $bench"; failed=1; continue; }
    result=$(run "$BUILD/$bench/${bench}_tb" $args | grep -m1 'BENCH FAIL')
    if [ -n "$result" ]; then
      echo "ok    $bench $args -> $result"
    else
      echo "FAIL  $bench $args -> passed"
      failed=1
    fi
  done
  exit $failed
fi

for bench in fifo occ regs; do
  build $bench "$ROOT/rtl" "$BUILD/$bench" || { echo "FAIL  build of $bench, see $BUILD/$bench/build.log"; failed=1; continue; }
  declare -n runs=${bench^^}_RUNS
  for args in "${runs[@]}"; do
    output=$(run "$BUILD/$bench/${bench}_tb" $args)
    if [ "$(echo "$output" | tail -n 1)" = "BENCH PASS" ] && ! echo "$output" | grep -q 'BENCH FAIL'; then
      echo "PASS  $bench $args: $(echo "$output" | tail -n 2 | head -n 1)"
    else
      echo "FAIL  $bench $args"
      echo "$output" | grep 'BENCH FAIL' | head -n 5
      failed=1
    fi
  done
done
exit $failed
