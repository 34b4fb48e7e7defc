// Completion counts and reset handshake between clk_mc and clk_fab
//
// The memory side keeps a 4-bit Gray count of ordinary and of copy completions
// for each pseudo-channel, and the fabric side turns the change of each
// synchronized count into new completions per cycle. It also counts the copy
// requests that the controllers have taken and not completed, and after a
// fabric reset copy_wait holds until that count reads 0. The reset handshake
// has a request and an acknowledge flop on each side. A side in reset freezes
// its pointers and counts until it sees the other side's acknowledge, then
// clears them, and its internal reset ends only once that acknowledge has
// fallen.

module ilv_cpl_sync (
  input  logic                 clk_fab,
  input  logic                 fab_rst_raw,
  output logic                 fab_rst,
  output logic                 fab_stop,
  output logic                 mc_busy,
  output logic                 fab_rst_next,
  output logic                 fab_stop_next,
  output logic                 fab_clear_next,
  output logic                 mc_busy_next,
  output logic                 mc_in_reset,
  output logic [31:0][1:0]     cpl_normal,
  output logic [31:0][1:0]     cpl_copy,
  output logic                 copy_wait,

  input  logic                 clk_mc,
  input  logic                 mc_rst_raw,
  output logic                 mc_rst,
  output logic                 mc_stop,
  output logic                 mc_clear,
  input  logic [3:0][4:0]      egr_cpl,
  input  logic [3:0]           egr_valid,
  input  logic [3:0]           egr_ready,
  input  logic [3:0]           egr_copy
);

  // Handshake flops
  logic fab_req;
  logic fab_ack;
  logic mc_req;
  logic mc_ack;

  logic fab_req_s;
  logic fab_ack_s;
  logic mc_req_s;
  logic mc_ack_s;

  logic mc_ack_seen;
  logic fab_ack_seen;
  logic fab_clear;

  // The memory side's flags are synchronized in place, because the units
  // keep their own registered copies of the busy flags and need the values
  // of the next cycle. Those copies and mc_req_s and mc_ack_s all load from
  // the second synchronizer stage, so no logic sits on the first.
  logic [1:0] mc_flags_meta;
  logic [1:0] mc_flags_sync;

  always_ff @(posedge clk_fab) begin
    if (fab_rst_raw) begin
      mc_flags_meta <= 2'b00;
      mc_flags_sync <= 2'b00;
      mc_req_s <= 1'b0;
      mc_ack_s <= 1'b0;
    end else begin
      mc_flags_meta <= {mc_req, mc_ack};
      mc_flags_sync <= mc_flags_meta;
      mc_req_s <= mc_flags_sync[1];
      mc_ack_s <= mc_flags_sync[0];
    end
  end

  ilv_sync #(.WIDTH(2)) u_sync_to_mc (
    .clk   (clk_mc),
    .clear (mc_rst_raw),
    .in    ({fab_req, fab_ack}),
    .out   ({fab_req_s, fab_ack_s})
  );

  // Fabric side
  always_ff @(posedge clk_fab) begin
    if (fab_rst_raw) begin
      fab_req <= 1'b1;
      fab_ack <= 1'b0;
      mc_ack_seen <= 1'b0;
      fab_rst <= 1'b1;
    end else begin
      fab_req <= fab_req & ~mc_ack_seen;
      fab_ack <= mc_req_s;
      mc_ack_seen <= mc_ack_s;
      fab_rst <= fab_req | mc_ack_s;
    end
  end

  assign fab_clear = mc_req_s | mc_ack_s | fab_ack;
  assign fab_stop = fab_req | fab_ack | mc_req_s | mc_ack_s;
  assign mc_busy = mc_req_s | fab_ack;
  assign mc_in_reset = mc_req_s;

  // Flags of the next cycle, for the units' own copies
  logic fab_req_next;
  logic fab_ack_next;
  logic mc_req_s_next;
  logic mc_ack_s_next;

  assign fab_req_next = fab_rst_raw | (fab_req & ~mc_ack_seen);
  assign fab_ack_next = ~fab_rst_raw & mc_req_s;
  assign mc_req_s_next = ~fab_rst_raw & mc_flags_sync[1];
  assign mc_ack_s_next = ~fab_rst_raw & mc_flags_sync[0];

  assign fab_rst_next = fab_rst_raw | fab_req | mc_ack_s;
  assign fab_clear_next = mc_req_s_next | mc_ack_s_next | fab_ack_next;
  assign fab_stop_next = fab_req_next | fab_ack_next | mc_req_s_next | mc_ack_s_next;
  assign mc_busy_next = mc_req_s_next | fab_ack_next;

  // Memory side
  always_ff @(posedge clk_mc) begin
    if (mc_rst_raw) begin
      mc_req <= 1'b1;
      mc_ack <= 1'b0;
      fab_ack_seen <= 1'b0;
      mc_rst <= 1'b1;
    end else begin
      mc_req <= mc_req & ~fab_ack_seen;
      mc_ack <= fab_req_s;
      fab_ack_seen <= fab_ack_s;
      mc_rst <= mc_req | fab_ack_s;
    end
  end

  assign mc_clear = fab_req_s | fab_ack_s | mc_ack;
  assign mc_stop = mc_req | mc_ack | fab_req_s | fab_ack_s;

  // Completion input register
  logic [3:0][4:0] cpl_q;

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      cpl_q <= '0;
    end else begin
      cpl_q <= egr_cpl;
    end
  end

  // Copy requests held by the controllers
  // The controllers keep what they took through rst_fab_n, so only the memory
  // side's reset clears this count, and it takes every copy completion, also
  // those that the handshake drops for the Gray counts. Takes are registered
  // because egrK_ready arrives late in the cycle. The count wraps below 0.
  logic [3:0]  copy_take;
  logic [3:0]  copy_done;
  logic [3:0]  copy_change;
  logic [12:0] copy_held;
  logic        copy_busy;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      copy_done[k] = cpl_q[k][4] & cpl_q[k][3];
    end
  end

  assign copy_change = count_ones(copy_take) - count_ones(copy_done);

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      copy_take <= '0;
      copy_held <= '0;
      copy_busy <= 1'b0;
    end else begin
      copy_take <= egr_valid & egr_ready & egr_copy;
      copy_held <= copy_held + {{9{copy_change[3]}}, copy_change};
      copy_busy <= (copy_held != 13'd0) | (|copy_take) | (|(egr_valid & egr_copy));
    end
  end

  // Wait after a fabric reset
  logic copy_busy_sync;

  ilv_sync #(.WIDTH(1)) u_sync_busy (
    .clk   (clk_fab),
    .clear (fab_rst_raw),
    .in    (copy_busy),
    .out   (copy_busy_sync)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      copy_wait <= 1'b1;
    end else if (!copy_busy_sync) begin
      copy_wait <= 1'b0;
    end
  end

  // Gray counts per pseudo-channel
  logic [31:0][3:0] normal_gray;
  logic [31:0][3:0] copy_gray;
  logic [31:0]      normal_inc;
  logic [31:0]      copy_inc;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      normal_inc[p] = cpl_q[p / 8][4] & ~cpl_q[p / 8][3] & (cpl_q[p / 8][2:0] == 3'(p % 8)) & ~mc_stop;
      copy_inc[p] = cpl_q[p / 8][4] & cpl_q[p / 8][3] & (cpl_q[p / 8][2:0] == 3'(p % 8)) & ~mc_stop;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      normal_gray <= '0;
      copy_gray <= '0;
    end else begin
      for (int p = 0; p < 32; p++) begin
        if (normal_inc[p]) begin
          normal_gray[p] <= gray_inc(normal_gray[p]);
        end
        if (copy_inc[p]) begin
          copy_gray[p] <= gray_inc(copy_gray[p]);
        end
      end
    end
  end

  // Counts into clk_fab
  logic [31:0][3:0] normal_sync;
  logic [31:0][3:0] copy_sync;
  logic [31:0][3:0] normal_last;
  logic [31:0][3:0] copy_last;

  ilv_sync #(.WIDTH(128)) u_sync_normal (
    .clk   (clk_fab),
    .clear (fab_clear),
    .in    (normal_gray),
    .out   (normal_sync)
  );

  ilv_sync #(.WIDTH(128)) u_sync_copy (
    .clk   (clk_fab),
    .clear (fab_clear),
    .in    (copy_gray),
    .out   (copy_sync)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_clear) begin
      normal_last <= '0;
      copy_last <= '0;
    end else begin
      normal_last <= normal_sync;
      copy_last <= copy_sync;
    end
  end

  // New completions since the last sample
  // Registered, so that the counters behind start from flops. The counts
  // arrive one cycle later, and a handshake that starts in that cycle drops
  // them, which only makes a chunk be copied again.
  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      cpl_normal <= '0;
      cpl_copy <= '0;
    end else begin
      for (int p = 0; p < 32; p++) begin
        cpl_normal[p] <= fab_stop ? 2'd0 : 2'(gray_to_bin(normal_sync[p]) - gray_to_bin(normal_last[p]));
        cpl_copy[p] <= fab_stop ? 2'd0 : 2'(gray_to_bin(copy_sync[p]) - gray_to_bin(copy_last[p]));
      end
    end
  end

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [3:0] count_ones(input logic [3:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [3:0] gray_inc(input logic [3:0] gray);
    logic [3:0] bin;
    bin = gray_to_bin(gray) + 4'd1;
    return bin ^ (bin >> 1);
  endfunction

endmodule
