// Register port handshake between reg_clk and core_clk.
// The request is registered on reg_clk and synchronized into core_clk. The command is registered
// on reg_clk at the edge at which the request flop rises, and captured from there on core_clk once
// per request and performed in the following cycle. The acknowledge level
// is synchronized back and registered as reg_ack, and read data are copied into reg_rdata
// in the reg_clk cycle before reg_ack rises. The core side takes the register-port reset
// from a synchronizer as a clear on its own edges, so an access cycle is never cut short.
module regs_handshake (
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_in_reset,
  input  logic        scan_en,
  output logic        access,
  output logic        cmd_we,
  output logic [9:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic [31:0] read_value
);

  logic        req_held;
  logic [2:0]  req_history;
  logic        load;
  logic        load_clk;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        req_core;
  logic        ack_core;
  logic        ack_reg;
  logic        ack_seen;
  logic        capture;
  logic        capture_clk;
  logic        hold_en;
  logic        hold_clk;
  logic [31:0] read_hold;
  logic        rdata_en;
  logic        rdata_clk;

  // reg_clk request flop
  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      req_held <= 1'b0;
    end else begin
      req_held <= reg_req;
    end
  end

  // Copy of the command. The copy takes reg_we, reg_addr and reg_wdata at an edge that sees reg_req
  // high after an edge that saw it low, the edge that takes a request, and otherwise only once
  // reg_req has been low at three edges in a row. It therefore holds a request's command until the
  // next request, or until three edges after the host drops reg_req, whatever the host drives
  // meanwhile. The first term loads a request raised one or two edges after the last one's fall,
  // as a host may after either reset has cleared reg_ack; req_history has no reset, so a reset never
  // hides that low edge. The second term opens the gate from flops alone, for a host whose outputs
  // change at the clock edge itself, as the top-level testbench's do, where reg_req rises only
  // after the latch of the gate has closed. A request that the host holds through a reset keeps its
  // copy. After a register-port reset falls the core side can still capture the copy at up to three
  // core_clk edges after the reset reaches its synchronizer, within 40 ns of the fall at the pin.
  // The host drops reg_req at the earliest as the reset falls and requests again only after the
  // reset, at least 200 ns after the fall, so the copy can change no sooner than 60 ns after the
  // fall, and that capture takes the interrupted request's command or none. The first term depends
  // on the reg_req pin, timed against reg_clk like the command pins.
  always_ff @(posedge reg_clk) begin
    req_history <= {req_history[1:0], reg_req};
  end

  assign load = (reg_req & ~req_history[0]) | ~|req_history;

  clock_gate u_gate_load (
    .clk     (reg_clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_held),
    .q     (req_core)
  );

  // command capture, once per request
  assign capture = req_core & ~ack_core & ~access & ~reg_in_reset;

  clock_gate u_gate_command (
    .clk     (clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  // The copy was taken no later than the reg_clk edge at which the request flop rose, at least two
  // core_clk edges before the synchronized request captures it.
  always_ff @(posedge capture_clk) begin
    cmd_we    <= held_we;
    cmd_addr  <= held_addr;
    cmd_wdata <= held_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access   <= 1'b0;
      ack_core <= 1'b0;
    end else if (reg_in_reset) begin
      access   <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        ack_core <= 1'b1;
      end else if (!req_core) begin
        ack_core <= 1'b0;
      end
    end
  end

  // read data held until the next read
  assign hold_en = access & ~cmd_we;

  clock_gate u_gate_hold (
    .clk     (clk),
    .en      (hold_en),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

  // Acknowledge back to reg_clk. The synchronizer and ack_seen have no reset, so the gate of
  // reg_rdata never sees a reset's assertion between edges. Every reset clears ack_core within
  // a few core_clk cycles, far inside its 200 ns, so ack_reg is low when reg_ack leaves reset.
  sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack_core),
    .q     (ack_reg)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_reg;
    end
  end

  always_ff @(posedge reg_clk) begin
    ack_seen <= ack_reg;
  end

  // read_hold has been still for two reg_clk edges when it is copied here. It changes only
  // on reads, so the copy made at the end of a write leaves reg_rdata as it was.
  assign rdata_en = ack_reg & ~ack_seen;

  clock_gate u_gate_rdata (
    .clk     (reg_clk),
    .en      (rdata_en),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_hold;
  end

endmodule
