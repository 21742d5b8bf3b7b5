#!/usr/bin/env bash
# Runs each top-level testbench against deliberately broken copies of its RTL; every mutant must be caught.
set -u
cd "$(dirname "$0")/../.."

out=build/top/mutants
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
models=tests/models
caught=0
survived=0

# mutant NAME TOP FILE 'SED EXPRESSION' OTHER-FILES...
mutant() {
  local name=$1 top=$2 file=$3 edit=$4
  shift 4
  local dir=$out/$name
  mkdir -p "$dir"
  sed -e "$edit" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "survived: $name (edit did not apply)"
    survived=$((survived + 1))
    return
  fi
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top "$top" -Mdir "$dir/obj" "$dir/$(basename "$file")" "$@" \
    > "$dir/build.log" 2>&1
  if [ -x "$dir/obj/V$top" ] && "$dir/obj/V$top" +seed=1 > "$dir/run.log" 2>&1 \
     && grep -q ": 1 passed, 0 failed" "$dir/run.log"; then
    echo "survived: $name"
    survived=$((survived + 1))
  else
    echo "caught: $name"
    caught=$((caught + 1))
  fi
}

sram_rest="rtl/sram_1024x8.sv rtl/sram_256x32.sv $sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
  $sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/top/tb_sram.sv"
mutant sram_no_pending tb_sram rtl/sram_512x32.sv 's/if (rd0_pending) begin/if (1) begin/' $sram_rest
mutant sram_write_in_test tb_sram rtl/sram_512x32.sv 's/assign csb0 = test_mode | /assign csb0 = /' $sram_rest
mutant sram_late_read tb_sram rtl/sram_512x32.sv 's/rdata1 <= dout1;/rdata1 <= rd1_pending ? dout1 : rdata1;/; s/rd1_pending <= rd1_en \& ~test_mode;/rd1_pending <= rd1_en \& ~test_mode \& ~rd1_pending;/' $sram_rest

regs_rest="rtl/regs_handshake.sv rtl/regs_key_store.sv rtl/sync_bit.sv rtl/clock_gate.sv
  $models/sky130_fd_sc_hd__sdlclkp_4.v tests/top/tb_regs.sv"
mutant regs_clear_wins tb_regs rtl/regs.sv 's/fe_lost   <= (fe_lost \& ~(write_status \& cmd_wdata\[0\])) | fe_lost_set;/fe_lost <= (fe_lost | fe_lost_set) \& ~(write_status \& cmd_wdata[0]);/' $regs_rest
mutant regs_thr_reset tb_regs rtl/regs.sv "s/thr_data  <= 8'h40;/thr_data <= 8'h00;/" $regs_rest
mutant regs_status_bits tb_regs rtl/regs.sv 's/capture_half, search_half, 2/search_half, capture_half, 2/' $regs_rest
regs_nokey="rtl/regs.sv rtl/regs_handshake.sv rtl/sync_bit.sv rtl/clock_gate.sv
  $models/sky130_fd_sc_hd__sdlclkp_4.v tests/top/tb_regs.sv"
mutant key_commit_any tb_regs rtl/regs_key_store.sv 's/assign commit_ok     = commit_request \& (\&stage_valid);/assign commit_ok = commit_request;/' $regs_nokey
mutant key_valid_kept tb_regs rtl/regs_key_store.sv 's/end else if (commit_request) begin/end else if (1'"'"'b0) begin/' $regs_nokey
mutant key_used_sticky tb_regs rtl/regs_key_store.sv 's/        used\[s\]      <= 1'"'"'b0;/        used[s] <= used[s];/' $regs_nokey
regs_nohs="rtl/regs.sv rtl/regs_key_store.sv rtl/sync_bit.sv rtl/clock_gate.sv
  $models/sky130_fd_sc_hd__sdlclkp_4.v tests/top/tb_regs.sv"
mutant handshake_rdata_free tb_regs rtl/regs_handshake.sv 's/assign rdata_en = ack_reg \& ~reg_ack;/assign rdata_en = 1'"'"'b1;/' $regs_nohs
mutant handshake_late_rdata tb_regs rtl/regs_handshake.sv 's/assign rdata_en = ack_reg \& ~reg_ack;/assign rdata_en = reg_ack;/' $regs_nohs
mutant handshake_repeat tb_regs rtl/regs_handshake.sv 's/assign capture = req_core \& ~ack_core \& ~access;/assign capture = req_core \& ~access;/' $regs_nohs

fifo_rest="rtl/fe_capture.sv rtl/sync_bit.sv tests/top/tb_fifo.sv"
mutant fifo_never_full tb_fifo rtl/sample_fifo.sv 's/assign push        = wr_en \& ~full;/assign push = wr_en;/' $fifo_rest
mutant fifo_full_early tb_fifo rtl/sample_fifo.sv 's/assign full        = (wr_gray == {~rd_gray_at_wr\[4:3\], rd_gray_at_wr\[2:0\]});/assign full = (wr_gray[3:0] == {~rd_gray_at_wr[3], rd_gray_at_wr[2:0]});/' $fifo_rest
mutant capture_swapped tb_fifo rtl/fe_capture.sv 's/sample       <= {i_capture, q_capture};/sample <= {q_capture, i_capture};/' rtl/sample_fifo.sv rtl/sync_bit.sv tests/top/tb_fifo.sv

mutant result_pop_stalled tb_result rtl/result_port.sv 's/assign pop        = (count != 3'"'"'d0) \& (~res_valid | res_ready);/assign pop = (count != 3'"'"'d0);/' tests/top/tb_result.sv
mutant result_always_ready tb_result rtl/result_port.sv 's/assign push_ready = ~count\[2\];/assign push_ready = 1'"'"'b1;/' tests/top/tb_result.sv
mutant result_async_clear tb_result rtl/result_port.sv 's/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk or negedge srst_n) begin/' tests/top/tb_result.sv

echo "mutants: $caught caught, $survived survived"
[ "$survived" -eq 0 ]
