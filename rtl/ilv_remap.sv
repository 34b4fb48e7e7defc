// Remap table, two copies
//
// Lane 0 looks up in copy 0 and lane 1 in copy 1, one set each per cycle. A
// way update reads the set from copy 0 and writes the merged set into both
// copies in the next cycle, and the lookups of both lanes stall in both
// cycles. A register write to a set that a migration holds is read and
// dropped, without a write. After reset both copies are swept to zero, one
// set a cycle.

module ilv_remap (
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]          lk_read,
  input  logic [1:0][7:0]     lk_set,
  output logic [1:0][127:0]   lk_data,
  output logic                tbl_busy,
  output logic                tbl_write,
  output logic                sweep,
  output logic                sweep_next,

  input  logic                tbl_wr_valid,
  input  logic [7:0]          tbl_wr_set,
  input  logic [1:0]          tbl_wr_way,
  input  logic [31:0]         tbl_wr_data,
  output logic                tbl_wr_done,

  input  logic                tbl_rd_valid,
  input  logic [7:0]          tbl_rd_set,
  output logic                tbl_rd_done,
  output logic [127:0]        tbl_rd_data,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [7:0]          reg_set,
  input  logic [1:0]          reg_way,
  input  logic [31:0]         reg_wdata,
  input  logic                reg_held,
  output logic                reg_done,
  output logic                reg_refused,
  output logic [31:0]         reg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE,
    CAPTURE
  } state_t;

  typedef enum logic [1:0] {
    CLIENT_TRACKER,
    CLIENT_MIGCTL,
    CLIENT_REGS
  } client_t;

  state_t      state;
  logic        start;
  client_t     client;
  logic        op_write;
  logic [7:0]  op_set;
  logic [1:0]  op_way;
  logic [31:0] op_data;
  logic [7:0]  sweep_set;
  logic        read_done;

  assign sweep_next = rst | (sweep & (sweep_set != 8'd255));
  assign start = (state == IDLE) & ~sweep & ~read_done & (tbl_wr_valid | tbl_rd_valid | reg_valid);

  // Maintenance sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      sweep <= 1'b1;
      sweep_set <= '0;
      read_done <= 1'b0;
    end else begin
      read_done <= state == CAPTURE;

      if (sweep) begin
        sweep_set <= sweep_set + 8'd1;
        sweep <= sweep_set != 8'd255;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          state <= (op_write && !(client == CLIENT_REGS && reg_held)) ? WRITE : CAPTURE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request taken in idle
  always_ff @(posedge clk) begin
    if (start) begin
      if (tbl_wr_valid) begin
        client <= CLIENT_TRACKER;
        op_write <= 1'b1;
        op_set <= tbl_wr_set;
        op_way <= tbl_wr_way;
        op_data <= tbl_wr_data;
      end else if (tbl_rd_valid) begin
        client <= CLIENT_MIGCTL;
        op_write <= 1'b0;
        op_set <= tbl_rd_set;
        op_way <= 2'd0;
        op_data <= '0;
      end else begin
        client <= CLIENT_REGS;
        op_write <= reg_write;
        op_set <= reg_set;
        op_way <= reg_way;
        op_data <= reg_wdata;
      end
    end
  end

  assign tbl_busy = sweep | (state == READ) | (state == WRITE);
  assign tbl_write = state == WRITE;

  // Macro pins
  logic         copy0_ce;
  logic         copy0_we;
  logic [7:0]   copy0_addr;
  logic         copy1_ce;
  logic         copy1_we;
  logic [7:0]   copy1_addr;
  logic [127:0] merged;

  always_comb begin
    merged = lk_data[0];
    for (int w = 0; w < 4; w++) begin
      if (op_way == 2'(w)) begin
        merged[32 * w +: 32] = op_data;
      end
    end
  end

  always_comb begin
    copy0_ce = lk_read[0];
    copy0_we = 1'b0;
    copy0_addr = lk_set[0];
    copy1_ce = lk_read[1];
    copy1_we = 1'b0;
    copy1_addr = lk_set[1];

    if (sweep) begin
      copy0_ce = 1'b1;
      copy0_we = 1'b1;
      copy0_addr = sweep_set;
      copy1_ce = 1'b1;
      copy1_we = 1'b1;
      copy1_addr = sweep_set;
    end else if (state == READ) begin
      copy0_ce = 1'b1;
      copy0_addr = op_set;
    end else if (state == WRITE) begin
      copy0_ce = 1'b1;
      copy0_we = 1'b1;
      copy0_addr = op_set;
      copy1_ce = 1'b1;
      copy1_we = 1'b1;
      copy1_addr = op_set;
    end
  end

  ilv_sram_256x128 u_copy0 (
    .clk   (clk),
    .ce    (copy0_ce),
    .we    (copy0_we),
    .addr  (copy0_addr),
    .wdata (sweep ? 128'd0 : merged),
    .rdata (lk_data[0])
  );

  ilv_sram_256x128 u_copy1 (
    .clk   (clk),
    .ce    (copy1_ce),
    .we    (copy1_we),
    .addr  (copy1_addr),
    .wdata (sweep ? 128'd0 : merged),
    .rdata (lk_data[1])
  );

  // Set read result
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      tbl_rd_data <= lk_data[0];
    end
  end

  assign tbl_wr_done = (state == WRITE) & (client == CLIENT_TRACKER);
  assign tbl_rd_done = read_done & (client == CLIENT_MIGCTL);
  assign reg_done = ((state == WRITE) | read_done) & (client == CLIENT_REGS);
  assign reg_refused = read_done & op_write & (client == CLIENT_REGS);
  assign reg_rdata = tbl_rd_data[32 * op_way +: 32];

endmodule
