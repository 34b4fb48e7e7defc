// Per pseudo-channel load counts.
// Every request written into an egress FIFO counts as outstanding until its
// completion returns, and copy requests are counted again on their own. The
// requests of each window are counted too, and the last full window's count
// is kept for the admission rule. A running total of outstanding requests is
// handed to LOST when a memory-side reset starts, and every outstanding count
// is held at zero while that handshake runs. Completions reach us one cycle
// late from their own register, so the FIFO writes and the reset flag are
// registered once too, and every count follows the same cycle.

module ilv_occupancy (
  input  logic                clk,
  input  logic                rst_next,

  input  logic                window_end,
  input  logic                mc_busy,

  // egress FIFO writes
  input  logic [3:0]          fifo_push,
  input  logic [3:0][2:0]     fifo_push_pc,
  input  logic [3:0]          fifo_push_copy,

  // completions
  input  logic [31:0][1:0]    cpl_normal,
  input  logic [31:0][1:0]    cpl_copy,

  // read ports
  input  logic [11:0]         occ_pick,
  output logic [31:0]         occ_value,
  input  logic [4:0]          scan_pc,
  output logic [7:0]          scan_copy,
  output logic [15:0]         scan_last,

  // pseudo-channels whose requests wait
  output logic [31:0]         pc_full,

  // lost requests
  output logic                lost_valid,
  output logic [15:0]         lost_count
);

  // own copy of the reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  logic [31:0][7:0]  outstanding;
  logic [31:0][7:0]  copy_outstanding;
  logic [31:0][15:0] window_count;
  logic [31:0][15:0] last_count;

  // input registers
  logic [3:0]      push_q;
  logic [3:0][2:0] push_pc_q;
  logic [3:0]      push_copy_q;
  logic            busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= '0;
      busy_q <= 1'b0;
    end
    else begin
      push_q <= fifo_push;
      busy_q <= mc_busy;
    end
    push_pc_q <= fifo_push_pc;
    push_copy_q <= fifo_push_copy;
  end

  // writes per pseudo-channel
  logic [31:0] push_here;
  logic [31:0] push_copy_here;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      push_here[p] = push_q[p / 8] && push_pc_q[p / 8] == 3'(p % 8);
      push_copy_here[p] = push_here[p] && push_copy_q[p / 8];
    end
  end

  // count update
  // Completions of requests taken before a fabric-side reset can still
  // arrive after the counts restart, so a count stops at 0. The stop at 255
  // is never reached, because the request limit below keeps a count at 254 or
  // less.
  function automatic logic [7:0] count_step(input logic [7:0] count, input logic up, input logic [2:0] down);
    logic [9:0] sum;
    sum = {2'b00, count} + {9'd0, up} - {7'd0, down};
    if (sum[9]) begin
      return 8'd0;
    end
    else if (sum[8]) begin
      return 8'hff;
    end
    return sum[7:0];
  endfunction

  // per pseudo-channel counts
  logic [31:0][7:0] outstanding_next;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      outstanding_next[p] = count_step(outstanding[p], push_here[p], {1'b0, cpl_normal[p]} + {1'b0, cpl_copy[p]});
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      logic [15:0] window_next;
      logic [15:0] window_step;
      // The step is formed from the count alone and the late push only picks it
      window_step = (&window_count[p]) ? window_count[p] : window_count[p] + 16'd1;
      window_next = push_here[p] ? window_step : window_count[p];

      if (rst || busy_q) begin
        outstanding[p] <= 8'd0;
        copy_outstanding[p] <= 8'd0;
      end
      else begin
        outstanding[p] <= outstanding_next[p];
        copy_outstanding[p] <= count_step(copy_outstanding[p], push_copy_here[p], {1'b0, cpl_copy[p]});
      end

      if (rst) begin
        window_count[p] <= 16'd0;
        last_count[p] <= 16'd0;
      end
      else if (window_end) begin
        window_count[p] <= 16'd0;
        last_count[p] <= window_next;
      end
      else begin
        window_count[p] <= window_next;
      end
    end
  end

  // request limit
  // A pseudo-channel is full while either count is 252 or more, and its FIFO
  // then holds the next request for it in the write stage. The FIFO registers
  // the flag, so a write can follow two that the count does not show yet, and
  // no count passes 254. The copy count is tested as well because after
  // rst_fab_n older completions can take the outstanding count below it.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      pc_full[p] = (&outstanding[p][7:2]) | (&copy_outstanding[p][7:2]);
    end
  end

  // total outstanding
  // The total follows the per pseudo-channel counts through their changes,
  // so it stays their exact sum when a count stops at 0. The changes are
  // registered, then summed per controller and registered again, because
  // neither the subtraction nor the tree fits in the cycle with the count
  // update or the total behind it. The total is therefore two cycles late,
  // and it is handed to LOST in the second cycle of the handshake, when it
  // holds every change made before the counts were cleared.
  logic [3:0][5:0] controller_change;
  logic [15:0]     total;
  logic [15:0]     total_next;
  logic            busy_seen;
  logic            busy_seen_twice;

  logic [31:0][5:0] pc_change;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 32; p++) begin
      if (rst || busy_q) begin
        pc_change[p] <= 6'd0;
      end
      else begin
        pc_change[p] <= outstanding_next[p][5:0] - outstanding[p][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      controller_change <= '0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        controller_change[c] <= ((pc_change[8 * c] + pc_change[8 * c + 1]) + (pc_change[8 * c + 2] + pc_change[8 * c + 3]))
                              + ((pc_change[8 * c + 4] + pc_change[8 * c + 5]) + (pc_change[8 * c + 6] + pc_change[8 * c + 7]));
      end
    end
  end

  // The per controller changes lie in -24 to 8 and are sign-extended.
  assign total_next = total + {{10{controller_change[0][5]}}, controller_change[0]} + {{10{controller_change[1][5]}}, controller_change[1]} + {{10{controller_change[2][5]}}, controller_change[2]} + {{10{controller_change[3][5]}}, controller_change[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      total <= 16'd0;
      busy_seen <= 1'b0;
      busy_seen_twice <= 1'b0;
      lost_valid <= 1'b0;
      lost_count <= 16'd0;
    end
    else begin
      busy_seen <= busy_q;
      busy_seen_twice <= busy_seen;
      lost_valid <= busy_seen && !busy_seen_twice;
      if (busy_seen && !busy_seen_twice) begin
        lost_count <= total_next;
      end

      if (busy_seen) begin
        total <= 16'd0;
      end
      else begin
        total <= total_next;
      end
    end
  end

  // read ports
  // occ_pick is the selected pc as two one-hot halves, {pc[4:3], pc[2:0]}
  always_comb begin
    occ_value = 32'd0;
    for (int p = 0; p < 32; p++) begin
      occ_value = occ_value | ({32{occ_pick[8 + p / 8] && occ_pick[p % 8]}} & {last_count[p], copy_outstanding[p], outstanding[p]});
    end
  end

  // Registered, the migration controller waits a cycle for it
  always_ff @(posedge clk) begin
    scan_copy <= copy_outstanding[scan_pc];
    scan_last <= last_count[scan_pc];
  end

endmodule
