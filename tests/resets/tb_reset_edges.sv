// Resets against the clock edges: the top-level testbench runs as it is, and these monitors
// fail wherever a reset's assertion reaches logic of another reset between two edges
`timescale 1ns / 1ps
module tb_reset_edges;

  ace_tb u_bench ();

  realtime core_edge = -1.0;
  realtime fe_edge = -1.0;
  realtime reg_edge = -1.0;
  int      misses = 0;
  int      changes = 0;

  always @(posedge u_bench.dut.clk) core_edge = $realtime;
  always @(posedge u_bench.dut.fe_root_clk) fe_edge = $realtime;
  always @(posedge u_bench.dut.reg_root_clk) reg_edge = $realtime;

  // A signal may change only in the time step of its clock's rising edge. The bench holds every
  // reset low from time zero, so changes before the first release are not judged.
  logic judged = 1'b0;

  initial begin
    wait (u_bench.core_rst_n === 1'b1 && u_bench.fe_rst_n === 1'b1 && u_bench.reg_rst_n === 1'b1);
    #100;
    judged = 1'b1;
  end

  task automatic judge(input string name, input realtime edge_time);
    if (judged) begin
      changes++;
      if ($realtime != edge_time) begin
        misses++;
        if (misses <= 20) begin
          $display("EDGE MISS %s changed at %0.3f ns, %0.3f ns after the last clock edge",
                   name, $realtime, $realtime - edge_time);
        end
      end
    end
  endtask

  // core_clk logic: its own reset, the discard input of the snapshot, the FIFO's empty into the
  // carrier, the push into the result queue and the handshake's access and acknowledge
  always @(u_bench.dut.u_sequencer.rst_n) judge("core reset at the sequencer", core_edge);
  always @(u_bench.dut.u_result_port.push_valid) judge("push_valid", core_edge);
  always @(u_bench.dut.u_snapshot.fe_in_reset) judge("fe_in_reset", core_edge);
  always @(u_bench.dut.u_carrier.fifo_empty) judge("fifo_empty", core_edge);
  always @(u_bench.dut.u_regs.u_handshake.access) judge("access", core_edge);
  always @(u_bench.dut.u_regs.u_handshake.ack_core) judge("ack_core", core_edge);

  // fe_clk logic: the sample register's valid bit, which core_rst_n alone may clear at any time
  always @(u_bench.dut.u_fe_capture.sample_valid) begin
    if (u_bench.core_rst_n === 1'b1) begin
      judge("sample_valid", fe_edge);
    end
  end

  // reg_clk logic: the gate of reg_rdata, which has no reset
  always @(u_bench.dut.u_regs.u_handshake.rdata_en) judge("rdata_en", reg_edge);

  final begin
    if (changes == 0) begin
      $display("RESET EDGES FAIL: no change was judged");
    end else if (misses == 0) begin
      $display("RESET EDGES PASS: %0d changes, each on its clock's edge", changes);
    end else begin
      $display("RESET EDGES FAIL: %0d of %0d changes between edges", misses, changes);
    end
  end

endmodule
