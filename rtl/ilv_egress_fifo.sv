// Two-clock egress FIFO of one controller
//
// The staging queue head is taken into a write stage (I6) that drives the
// regfile's write pins, and the write pointer moves on the edge that writes the
// word. A request waits in the write stage while its pseudo-channel is full.
// Pointers cross as 7-bit Gray counts through two flops. The read side keeps
// one word waiting behind the egress register, so the controller can take a
// request every clk_mc cycle. A copy request held in the write stage is
// dropped during a memory-side reset, like the copy requests of the staging
// queue.

module ilv_egress_fifo (
  input  logic        clk_fab,
  input  logic        fab_rst,
  input  logic        fab_stop_next,
  input  logic        fab_clear_next,
  input  logic        drop_copy_next,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [6:0]  fill,
  output logic        push,
  output logic [2:0]  push_pc,
  output logic        push_copy,
  input  logic [7:0]  pc_full,

  input  logic        clk_mc,
  input  logic        mc_rst,
  input  logic        mc_stop,
  input  logic        mc_clear,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_req
);

  // Own copies of the handshake flags
  logic fab_stop;
  logic fab_clear;
  logic drop_copy;

  always_ff @(posedge clk_fab) begin
    fab_stop <= fab_stop_next;
    fab_clear <= fab_clear_next;
    drop_copy <= drop_copy_next;
  end

  // Write stage
  logic        write_valid;
  logic [63:0] write_data;
  logic [6:0]  write_bin;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_sync;
  logic [6:0]  read_bin_fab;
  logic        wen;
  logic [63:0] read_data;
  logic        ren;
  logic [6:0]  read_bin;
  logic [6:0]  read_gray;
  logic        stage_full;

  assign wen = write_valid & ~fab_stop & ~stage_full;
  assign fill = write_bin - read_bin_fab + 7'(write_valid);
  assign wr_ready = ~fab_stop & (fill < 7'd64) & ~(write_valid & stage_full);

  // Full flag of the request in the write stage next cycle
  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      stage_full <= 1'b0;
    end else if (wr_valid && wr_ready) begin
      stage_full <= pc_full[wr_data[37:35]];
    end else begin
      stage_full <= write_valid & pc_full[write_data[37:35]];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      write_valid <= 1'b0;
    end else if (wr_valid && wr_ready) begin
      write_valid <= 1'b1;
    end else if (wen || (drop_copy && write_data[59])) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (wr_valid && wr_ready) begin
      write_data <= wr_data;
    end
  end

  // Pointers are cleared by the handshake alone
  always_ff @(posedge clk_fab) begin
    if (fab_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (wen) begin
      write_bin <= write_bin + 7'd1;
      write_gray <= bin_to_gray(write_bin + 7'd1);
    end
  end

  ilv_sync #(.WIDTH(7)) u_sync_read (
    .clk   (clk_fab),
    .clear (fab_clear),
    .in    (read_gray),
    .out   (read_gray_sync)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_clear) begin
      read_bin_fab <= '0;
    end else begin
      read_bin_fab <= gray_to_bin(read_gray_sync);
    end
  end

  assign push = wen;
  assign push_pc = write_data[37:35];
  assign push_copy = write_data[59];

  // Storage
  ilv_regfile_64x64 u_regfile (
    .wclk  (clk_fab),
    .wen   (wen),
    .waddr (write_bin[5:0]),
    .wdata (write_data),
    .rclk  (clk_mc),
    .ren   (ren),
    .raddr (read_bin[5:0]),
    .rdata (read_data)
  );

  // Read side
  logic [6:0]  write_gray_sync;
  logic        held_valid;
  logic        held_move;
  logic        read_fresh;
  logic [63:0] held_data;

  ilv_sync #(.WIDTH(7)) u_sync_write (
    .clk   (clk_mc),
    .clear (mc_clear),
    .in    (write_gray),
    .out   (write_gray_sync)
  );

  assign held_move = held_valid & ~mc_stop & (~egr_valid | egr_ready);
  assign ren = (read_gray != write_gray_sync) & ~mc_stop & (~held_valid | held_move);

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (ren) begin
      read_bin <= read_bin + 7'd1;
      read_gray <= bin_to_gray(read_bin + 7'd1);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      held_valid <= 1'b0;
    end else if (ren) begin
      held_valid <= 1'b1;
    end else if (held_move) begin
      held_valid <= 1'b0;
    end
  end

  // Read word register
  // The macro's output is valid only in the cycle after the read, so a word
  // that cannot move into the egress register then is kept here.
  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= ren;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (read_fresh) begin
      held_data <= read_data;
    end
  end

  // Egress register, kept until taken
  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      egr_valid <= 1'b0;
    end else if (held_move) begin
      egr_valid <= 1'b1;
    end else if (egr_ready) begin
      egr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (held_move) begin
      egr_req <= read_fresh ? read_data : held_data;
    end
  end

  function automatic logic [6:0] bin_to_gray(input logic [6:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [6:0] gray_to_bin(input logic [6:0] gray);
    logic [6:0] bin;
    bin[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

endmodule
