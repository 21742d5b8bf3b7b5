// Counter-mode keystream for one satellite a job. The job's key is latched
// once, then six counter blocks go through the AES core back to back: code 0
// blocks b, b+1, b+2 and code 1 the same, where a block index past 39 moves
// to the next millisecond. Each ciphertext is written as four words while the
// core is idle, and the last write doubles as the load of the next block.
// The whole unit runs on a gated clock that stops while no job waits.
module cipher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [3:0]   job_sat,
  input  logic [29:0]  job_ms,
  input  logic [5:0]   job_block,
  input  logic [15:0]  job_snap,
  output logic [3:0]   key_sat,
  input  logic [127:0] key,
  output logic         key_used,
  output logic [3:0]   key_used_sat,
  output logic [15:0]  key_used_snap,
  output logic         ks_wr_en,
  output logic         ks_wr_buf,
  output logic [7:0]   ks_wr_addr,
  output logic [31:0]  ks_wr_data,
  output logic         job_done
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    WRITE
  } state_t;

  state_t       state;
  logic         gclk;
  logic         take;
  logic         load;
  logic         core_last;
  logic [127:0] core_state;

  // clock gate
  clock_gate u_gate (
    .clk     (clk),
    .en      (job_valid || (state != IDLE)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // job handshake and key
  assign job_ready = (state == IDLE);
  assign take = job_valid && job_ready;
  assign key_sat = job_sat;
  assign key_used = take;
  assign key_used_sat = job_sat;
  assign key_used_snap = job_snap;

  // job registers
  logic [127:0] cipher_key;
  logic [3:0]   sat;
  logic [29:0]  base_ms;
  logic [5:0]   base_block;

  always_ff @(posedge gclk) begin
    if (take) begin
      cipher_key <= key;
      sat <= job_sat;
      base_ms <= job_ms;
      base_block <= job_block;
    end
  end

  // next counter block to load
  logic       load_code;
  logic [1:0] load_index;
  logic [5:0] load_block;
  logic       load_wrap;

  always_ff @(posedge gclk) begin
    if (take) begin
      load_code <= 1'b0;
      load_index <= 2'd0;
      load_block <= job_block;
      load_wrap <= 1'b0;
    end else if (load) begin
      if (load_index == 2'd2) begin
        load_code <= 1'b1;
        load_index <= 2'd0;
        load_block <= base_block;
        load_wrap <= 1'b0;
      end else if (load_block == 6'd39) begin
        load_index <= load_index + 2'd1;
        load_block <= 6'd0;
        load_wrap <= 1'b1;
      end else begin
        load_index <= load_index + 2'd1;
        load_block <= load_block + 6'd1;
      end
    end
  end

  logic [29:0]  load_ms;
  logic [127:0] counter_block;

  assign load_ms = base_ms + {29'd0, load_wrap};
  assign counter_block = {4'd0, sat, 7'd0, load_code, 2'b00, load_ms, 10'd0, load_block, 64'd0};

  // sequence
  logic [1:0] word;
  logic [2:0] written;
  logic       last_word;

  assign last_word = (word == 2'd3);
  assign load = (state == LOAD) || ((state == WRITE) && last_word && (written != 3'd5));
  assign job_done = (state == WRITE) && last_word && (written == 3'd5);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 2'd0;
      written <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= LOAD;
            written <= 3'd0;
          end
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (core_last) begin
            state <= WRITE;
            word <= 2'd0;
          end
        end
        default: begin
          word <= word + 2'd1;
          if (last_word) begin
            written <= written + 3'd1;
            state <= job_done ? IDLE : RUN;
          end
        end
      endcase
    end
  end

  // AES core
  cipher_core u_core (
    .clk   (gclk),
    .rst_n (rst_n),
    .load  (load),
    .key   (cipher_key),
    .text  (counter_block),
    .busy  (),
    .last  (core_last),
    .state (core_state)
  );

  // keystream write: block slot 6 (sat mod 8) + 3 code + j
  logic [5:0] slot;

  assign slot = {sat[2:0], 2'b00} + {1'b0, sat[2:0], 1'b0} + {3'd0, written};
  assign ks_wr_en = (state == WRITE);
  assign ks_wr_buf = sat[3];
  assign ks_wr_addr = {slot, word};
  assign ks_wr_data = core_state[127 - 32*word -: 32];

endmodule
