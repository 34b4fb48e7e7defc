// AHB-Lite register slave
//
// A register read is decoded into a one-hot select at its address phase, and
// in the data phase hrdata is an AND-OR of the selected register, so reads do
// not wait. Values that change on their own (STATUS, OCC, LOST, DONE) are
// read from copies registered in the address phase, so a read returns them as
// they were then. Writes take effect at the end of the data phase, and a read
// right behind a write sees the written register. TABLE_DATA goes through the
// remap table's maintenance port and the tracker registers take one wait
// state. A three-flop front end outside the reset answers ERROR to any transfer
// taken while the fabric side is in reset or sweeping, and to bad sizes and
// unaligned addresses. A TABLE_DATA write is judged when the table serves it,
// and a refused one ends its wait states with ERROR.

module ilv_regs #(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                blocked,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,

  output logic                ctrl_auto_mig,
  output logic                ctrl_sample,
  output logic                ctrl_copy,
  output logic [6:0][31:0]    hash_mask,
  output logic [3:0]          sample_shift,
  output logic [15:0]         sample_window,
  output logic [19:0]         hot,
  output logic [19:0]         admit,
  output logic [7:0]          pace_writes,
  output logic [7:0]          pace_fill,
  output logic [18:0]         mig_region,
  output logic                mig_cmd,
  output logic [4:0]          mig_cmd_target,
  output logic                mig_cmd_use,
  output logic                frame_push,
  output logic [4:0]          frame_push_pc,
  output logic [14:0]         frame_push_frame,
  output logic [7:0]          table_sel_set,
  output logic [7 + (TRACKER_ENTRIES + 7) / 8:0] track_pick,
  output logic [11:0]         occ_pick,

  input  logic                fab_busy,
  input  logic                mc_in_reset,
  input  logic                copy_wait,
  input  logic [5:0]          used_count,
  input  logic [7:0]          frame_count,
  input  logic                cmd_refused,
  input  logic                frame_refused,
  input  logic                retired,
  input  logic                admit_refused,
  input  logic                lost_valid,
  input  logic [15:0]         lost_count,
  input  logic [31:0]         track_info,
  input  logic [31:0]         track_ptr,
  input  logic [31:0]         occ_value,
  input  logic                set_probe_hit,
  input  logic                hold_set_valid,
  input  logic [7:0]          hold_set,

  output logic                tbl_held,
  output logic                tbl_valid,
  output logic                tbl_write,
  output logic [7:0]          tbl_set,
  output logic [1:0]          tbl_way,
  output logic [31:0]         tbl_wdata,
  input  logic                tbl_done,
  input  logic                tbl_refused,
  input  logic [31:0]         tbl_rdata
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_HASH0      = 10'h004;
  localparam logic [9:0] ADDR_SAMPLE     = 10'h00C;
  localparam logic [9:0] ADDR_HOT        = 10'h00D;
  localparam logic [9:0] ADDR_ADMIT      = 10'h00E;
  localparam logic [9:0] ADDR_PACE       = 10'h00F;
  localparam logic [9:0] ADDR_MIG_REGION = 10'h010;
  localparam logic [9:0] ADDR_MIG_CMD    = 10'h011;
  localparam logic [9:0] ADDR_FRAME_PUSH = 10'h012;
  localparam logic [9:0] ADDR_TABLE_SEL  = 10'h014;
  localparam logic [9:0] ADDR_TABLE_DATA = 10'h015;
  localparam logic [9:0] ADDR_TRACK_SEL  = 10'h016;
  localparam logic [9:0] ADDR_TRACK_INFO = 10'h017;
  localparam logic [9:0] ADDR_TRACK_PTR  = 10'h018;
  localparam logic [9:0] ADDR_OCC_SEL    = 10'h019;
  localparam logic [9:0] ADDR_OCC        = 10'h01A;
  localparam logic [9:0] ADDR_LOST       = 10'h01C;
  localparam logic [9:0] ADDR_DONE       = 10'h01D;

  localparam logic [31:0] BLOCK_ID = 32'h4D49_4C56;

  // One high select bit for each group of eight tracker entries
  localparam int TRACK_GROUPS = (TRACKER_ENTRIES + 7) / 8;

  // Read selects
  localparam int READ_ID         = 0;
  localparam int READ_CTRL       = 1;
  localparam int READ_STATUS     = 2;
  localparam int READ_HASH0      = 3;
  localparam int READ_SAMPLE     = 10;
  localparam int READ_HOT        = 11;
  localparam int READ_ADMIT      = 12;
  localparam int READ_PACE       = 13;
  localparam int READ_MIG_REGION = 14;
  localparam int READ_TABLE_SEL  = 15;
  localparam int READ_TRACK_SEL  = 16;
  localparam int READ_OCC_SEL    = 17;
  localparam int READ_OCC        = 18;
  localparam int READ_LOST       = 19;
  localparam int READ_DONE       = 20;
  localparam int READS           = 21;

  logic [3:0][READS-1:0] read_sel;

  // Address phase
  logic [9:0] table_sel;
  logic       take;
  logic [9:0] word;
  logic       refuse;
  logic       xfer_ok;
  logic       read_ok;

  // The address phase arrives late, so every flop behind it sees a flat
  // AND of the transfer checks and the decoded word.
  assign take = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign word = ahb_haddr[11:2];
  assign xfer_ok = take & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & ~blocked;
  assign read_ok = xfer_ok & ~ahb_hwrite;
  assign refuse = blocked
                | (ahb_hsize != 3'd2)
                | (ahb_haddr[1:0] != 2'b00);

  // Error front end, never reset
  // A transfer whose wait states are cut by rst_fab_n also ends with ERROR,
  // so that a TABLE_DATA write lost to the reset is never answered OKAY. The
  // cut is taken only in the first cycle of blocked: phase is cleared only
  // through the synchronized reset, a cycle after blocked rises, so a phase
  // left in a wait state by the start-up state is never read as a wait cut
  // once blocked has held for a cycle. From the third cycle that rst_fab_n is
  // low, the front end's outputs follow from the AHB inputs alone.
  logic error_first;
  logic error_second;
  logic blocked_before;
  logic waiting;
  logic cut;
  logic table_error;

  assign cut = blocked & ~blocked_before & waiting & ~error_first & ~error_second;

  always_ff @(posedge clk) begin
    error_first <= (take & refuse) | cut | table_error;
    error_second <= error_first;
    blocked_before <= blocked;
  end

  // Data phase
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_TABLE,
    PHASE_SLOW,
    PHASE_FINISH
  } phase_t;

  phase_t     phase;
  logic       data_write;
  logic [9:0] data_word;
  logic       write_now;
  logic       slow_read;
  logic       table_access;
  logic       occ_after_select;

  assign occ_after_select = write_now & (data_word == ADDR_OCC_SEL);

  // A refusal is dropped while blocked, where the cut answers the wait
  // instead. The front end then still follows the AHB inputs alone from the
  // third reset cycle, and a refusal never stretches a cut's ERROR.
  assign table_error = (phase == PHASE_TABLE) & tbl_done & tbl_refused & ~blocked;

  assign table_access = word == ADDR_TABLE_DATA;
  assign slow_read = (word == ADDR_TRACK_INFO) | (word == ADDR_TRACK_PTR) | ((word == ADDR_OCC) & occ_after_select);
  // A write is never taken while a wait state is inserted, so its data
  // phase always falls in PHASE_IDLE.
  assign write_now = data_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      data_write <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      data_write <= xfer_ok & ahb_hwrite & ~table_access;

      case (phase)
        PHASE_CAPTURE: begin
          phase <= PHASE_TABLE;
          tbl_valid <= 1'b1;
        end
        PHASE_TABLE: begin
          if (tbl_done) begin
            phase <= tbl_refused ? PHASE_IDLE : PHASE_FINISH;
            tbl_valid <= 1'b0;
          end
        end
        PHASE_SLOW: begin
          phase <= PHASE_FINISH;
        end
        default: begin
          if (xfer_ok && table_access) begin
            phase <= PHASE_CAPTURE;
          end else if (read_ok && slow_read) begin
            phase <= PHASE_SLOW;
          end else begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_word <= word;
      tbl_write <= ahb_hwrite;
    end

    if (phase == PHASE_CAPTURE) begin
      tbl_wdata <= ahb_hwdata;
    end
  end

  assign tbl_set = table_sel_set;
  assign tbl_way = table_sel[9:8];

  // Set held by a migration
  // Registered every cycle for the table, which tests it in the cycle after
  // it takes a TABLE_DATA write and so judges the set that the write uses.
  // A migration whose set read went ahead of the write holds the set from
  // before that read until its tracker entry is taken.
  always_ff @(posedge clk) begin
    tbl_held <= set_probe_hit | (hold_set_valid & (hold_set == table_sel_set));
  end

  assign waiting = (phase == PHASE_CAPTURE) | (phase == PHASE_TABLE) | (phase == PHASE_SLOW);

  assign ahb_hreadyout = ~error_first & ((phase == PHASE_IDLE) | (phase == PHASE_FINISH) | error_second);
  assign ahb_hresp = error_first | error_second;

  // Registers
  logic [2:0]        ctrl;
  logic [6:0][31:0]  hash;
  logic [3:0]        shift_value;
  logic [15:0]       window_value;
  logic [19:0]       hot_value;
  logic [19:0]       admit_value;
  logic [7:0]        pace_writes_value;
  logic [7:0]        pace_fill_value;
  logic [15:0]       lost;
  logic [15:0]       done_retired;
  logic [15:0]       done_refused;
  logic              refused_flag;
  logic              lost_write;
  logic [15:0]       lost_cleared;
  logic [15:0]       lost_add;
  logic [16:0]       lost_sum;
  logic [16:0]       add_sum;


  // Additions pass through lost_add, and one that meets a LOST write waits
  // there a cycle longer, so the write data only clears bits and never
  // reaches the adder.
  assign lost_write = write_now & (data_word == ADDR_LOST);
  assign lost_cleared = lost & ~(lost_write ? ahb_hwdata[15:0] : 16'h0000);
  assign lost_sum = {1'b0, lost} + {1'b0, lost_add};
  assign add_sum = {1'b0, lost_write ? lost_add : 16'h0000} + {1'b0, lost_valid ? lost_count : 16'h0000};

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_add <= 16'h0000;
    end else begin
      lost_add <= add_sum[16] ? 16'hFFFF : add_sum[15:0];
    end
  end

  logic [2:0]        ctrl_view;
  logic [6:0][31:0]  hash_view;
  logic [3:0]        shift_view;
  logic [15:0]       window_view;
  logic [19:0]       hot_view;
  logic [19:0]       admit_view;
  logic [7:0]        pace_writes_view;
  logic [7:0]        pace_fill_view;
  logic [18:0]       mig_region_view;
  logic [9:0]        table_sel_view;
  logic [5:0]        track_sel_view;
  logic [4:0]        occ_sel_view;

  // Next values of the writable registers
  logic [2:0]        ctrl_next;
  logic [6:0][31:0]  hash_next;
  logic [3:0]        shift_next;
  logic [15:0]       window_next;
  logic [19:0]       hot_next;
  logic [19:0]       admit_next;
  logic [7:0]        pace_writes_next;
  logic [7:0]        pace_fill_next;
  logic [18:0]       mig_region_next;
  logic [9:0]        table_sel_next;
  logic [5:0]        track_sel_next;
  logic [4:0]        occ_sel_next;

  always_comb begin
    ctrl_next = ctrl_view;
    hash_next = hash_view;
    shift_next = shift_view;
    window_next = window_view;
    hot_next = hot_view;
    admit_next = admit_view;
    pace_writes_next = pace_writes_view;
    pace_fill_next = pace_fill_view;
    mig_region_next = mig_region_view;
    table_sel_next = table_sel_view;
    track_sel_next = track_sel_view;
    occ_sel_next = occ_sel_view;
    if (write_now) begin
      case (data_word)
        ADDR_CTRL: ctrl_next = ahb_hwdata[2:0];
        ADDR_SAMPLE: begin
          shift_next = ahb_hwdata[3:0];
          window_next = ahb_hwdata[31:16];
        end
        ADDR_HOT: hot_next = ahb_hwdata[19:0];
        ADDR_ADMIT: admit_next = ahb_hwdata[19:0];
        ADDR_PACE: begin
          pace_writes_next = ahb_hwdata[7:0];
          pace_fill_next = ahb_hwdata[23:16];
        end
        ADDR_MIG_REGION: mig_region_next = ahb_hwdata[18:0];
        ADDR_TABLE_SEL: table_sel_next = ahb_hwdata[9:0];
        ADDR_TRACK_SEL: track_sel_next = ahb_hwdata[5:0];
        ADDR_OCC_SEL: occ_sel_next = ahb_hwdata[4:0];
        default: begin
          for (int i = 0; i < 7; i++) begin
            if (data_word == ADDR_HASH0 + 10'(i)) begin
              hash_next[i] = ahb_hwdata;
            end
          end
        end
      endcase
    end
  end

  // Writable registers
  // The write data arrives late and the registers feed the units, so the
  // registers as the bus sees them live in rw_view, written at the end of
  // the data phase and read by hrdata. The units get a copy one cycle later,
  // which keeps both the write data and the read path free of their load.
  localparam logic [342:0] RW_RESET = {3'd0, 32'd2, 32'd1, 32'h0002_0000, 32'h0001_0000, 32'h0000_8000, 32'h0000_4000,
                                       32'h0000_2000, 4'h4, 16'h0010, 20'h00040, 20'h01800, 8'h14, 8'h30, 19'd0, 10'd0, 6'd0, 5'd0};

  logic [342:0] rw_next;
  logic [342:0] rw_view;

  assign rw_next = rst ? RW_RESET : {ctrl_next, hash_next, shift_next, window_next, hot_next, admit_next, pace_writes_next,
                                     pace_fill_next, mig_region_next, table_sel_next, track_sel_next, occ_sel_next};

  ilv_local_reg #(
    .WIDTH (343)
  ) u_view (
    .clk (clk),
    .d   (rw_next),
    .q   (rw_view)
  );

  assign {ctrl_view, hash_view, shift_view, window_view, hot_view, admit_view, pace_writes_view,
          pace_fill_view, mig_region_view, table_sel_view, track_sel_view, occ_sel_view} = rw_view;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= '0;
      for (int i = 0; i < 5; i++) begin
        hash[i] <= 32'd1 << (13 + i);
      end
      hash[5] <= 32'd1;
      hash[6] <= 32'd2;
      shift_value <= 4'h4;
      window_value <= 16'h0010;
      hot_value <= 20'h00040;
      admit_value <= 20'h01800;
      pace_writes_value <= 8'h14;
      pace_fill_value <= 8'h30;
      mig_region <= '0;
      table_sel <= '0;
      track_pick <= {TRACK_GROUPS'(1), 8'd1};
      occ_pick <= {4'd1, 8'd1};
      lost <= '0;
      done_retired <= '0;
      done_refused <= '0;
      refused_flag <= 1'b0;
    end else begin
      ctrl <= ctrl_view;
      hash <= hash_view;
      shift_value <= shift_view;
      window_value <= window_view;
      hot_value <= hot_view;
      admit_value <= admit_view;
      pace_writes_value <= pace_writes_view;
      pace_fill_value <= pace_fill_view;
      mig_region <= mig_region_view;
      table_sel <= table_sel_view;
      // An entry number past the tracker shifts out of the high half and selects nothing.
      if (write_now && data_word == ADDR_TRACK_SEL) begin
        track_pick <= {TRACK_GROUPS'(1) << ahb_hwdata[5:3], 8'd1 << ahb_hwdata[2:0]};
      end
      if (write_now && data_word == ADDR_OCC_SEL) begin
        occ_pick <= {4'd1 << ahb_hwdata[4:3], 8'd1 << ahb_hwdata[2:0]};
      end

      if (lost_write) begin
        lost <= lost_cleared;
      end else begin
        lost <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
      done_retired <= done_retired + 16'(retired);
      done_refused <= done_refused + 16'(admit_refused);
      refused_flag <= (refused_flag & ~read_sel[0][READ_STATUS]) | cmd_refused | frame_refused;
    end
  end

  // Commands
  // Registered at the end of the data phase, like a register write, so that
  // the migration controller and the free-frame list start from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      mig_cmd <= 1'b0;
      frame_push <= 1'b0;
    end else begin
      mig_cmd <= write_now & (data_word == ADDR_MIG_CMD);
      frame_push <= write_now & (data_word == ADDR_FRAME_PUSH);
    end

    mig_cmd_target <= ahb_hwdata[4:0];
    mig_cmd_use <= ahb_hwdata[31];
    frame_push_pc <= ahb_hwdata[20:16];
    frame_push_frame <= ahb_hwdata[14:0];
  end

  // Register outputs
  assign ctrl_auto_mig = ctrl[0];
  assign ctrl_sample = ctrl[1];
  assign ctrl_copy = ctrl[2];
  assign hash_mask = hash;
  assign sample_shift = shift_value;
  assign sample_window = window_value;
  assign hot = hot_value;
  assign admit = admit_value;
  assign pace_writes = pace_writes_value;
  assign pace_fill = pace_fill_value;
  assign table_sel_set = table_sel[7:0];

  // Read selects
  logic [READS-1:0]      read_hit;
  logic [READS-1:0]      read_next;

  always_comb begin
    read_hit = '0;
    read_hit[READ_ID] = word == ADDR_ID;
    read_hit[READ_CTRL] = word == ADDR_CTRL;
    read_hit[READ_STATUS] = word == ADDR_STATUS;
    for (int i = 0; i < 7; i++) begin
      read_hit[READ_HASH0 + i] = word == ADDR_HASH0 + 10'(i);
    end
    read_hit[READ_SAMPLE] = word == ADDR_SAMPLE;
    read_hit[READ_HOT] = word == ADDR_HOT;
    read_hit[READ_ADMIT] = word == ADDR_ADMIT;
    read_hit[READ_PACE] = word == ADDR_PACE;
    read_hit[READ_MIG_REGION] = word == ADDR_MIG_REGION;
    read_hit[READ_TABLE_SEL] = word == ADDR_TABLE_SEL;
    read_hit[READ_TRACK_SEL] = word == ADDR_TRACK_SEL;
    read_hit[READ_OCC_SEL] = word == ADDR_OCC_SEL;
    read_hit[READ_OCC] = word == ADDR_OCC;
    read_hit[READ_LOST] = word == ADDR_LOST;
    read_hit[READ_DONE] = word == ADDR_DONE;
  end

  // TRACK_INFO, TRACK_PTR and TABLE_DATA have no select, and OCC right
  // behind an OCC_SEL write takes the slow path.
  always_comb begin
    read_next = read_hit & {READS{read_ok & ~rst}};
    read_next[READ_OCC] = read_hit[READ_OCC] & read_ok & ~rst & ~occ_after_select;
  end

  // One copy of the selects for each byte of hrdata, so that a select
  // drives its byte without a buffer tree in front of the output.
  for (genvar n = 0; n < 4; n++) begin : g_select
    ilv_local_reg #(
      .WIDTH (READS)
    ) u_select (
      .clk (clk),
      .d   (read_next),
      .q   (read_sel[n])
    );
  end

  // Copies of the address phase
  // A LOST read right behind a LOST write returns the count with the
  // written 1s cleared.
  logic [31:0] status;
  logic [31:0] status_view;
  logic [31:0] occ_view;
  logic [15:0] lost_view;
  logic [31:0] done_view;

  // A STATUS read clears the refusal flag at the end of its data phase, and
  // a STATUS read right behind it must already see the flag cleared.
  assign status = {8'h00, frame_count, 2'b00, used_count, 3'b000, copy_wait, (refused_flag & ~read_sel[0][READ_STATUS]) | cmd_refused | frame_refused, mc_in_reset, fab_busy, 1'b0};

  always_ff @(posedge clk) begin
    status_view <= status;
    occ_view <= occ_value;
    lost_view <= lost_cleared;
    done_view <= {done_refused, done_retired};
  end

  // Read data of the data phase
  logic [READS-1:0][31:0] read_value;
  logic [31:0]            fast_data;
  logic [31:0]            slow_data;

  always_comb begin
    read_value = '0;
    read_value[READ_ID] = BLOCK_ID;
    read_value[READ_CTRL] = {29'd0, ctrl_view};
    read_value[READ_STATUS] = status_view;
    for (int i = 0; i < 7; i++) begin
      read_value[READ_HASH0 + i] = hash_view[i];
    end
    read_value[READ_SAMPLE] = {window_view, 12'd0, shift_view};
    read_value[READ_HOT] = {12'd0, hot_view};
    read_value[READ_ADMIT] = {12'd0, admit_view};
    read_value[READ_PACE] = {8'd0, pace_fill_view, 8'd0, pace_writes_view};
    read_value[READ_MIG_REGION] = {13'd0, mig_region_view};
    read_value[READ_TABLE_SEL] = {22'd0, table_sel_view};
    read_value[READ_TRACK_SEL] = {26'd0, track_sel_view};
    read_value[READ_OCC_SEL] = {27'd0, occ_sel_view};
    read_value[READ_OCC] = occ_view;
    read_value[READ_LOST] = {16'd0, lost_view};
    read_value[READ_DONE] = done_view;
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [READS-1:0] terms;
      for (int i = 0; i < READS; i++) begin
        terms[i] = read_sel[b / 8][i] & read_value[i][b];
      end
      fast_data[b] = |terms;
    end
  end

  // Reads with wait states are registered in their last wait state
  always_ff @(posedge clk) begin
    if (rst) begin
      slow_data <= '0;
    end else if (phase == PHASE_SLOW) begin
      slow_data <= (data_word == ADDR_TRACK_INFO) ? track_info : (data_word == ADDR_TRACK_PTR) ? track_ptr : occ_value;
    end else if (phase == PHASE_TABLE && tbl_done && !tbl_write) begin
      slow_data <= tbl_rdata;
    end else begin
      slow_data <= '0;
    end
  end

  assign ahb_hrdata = slow_data | fast_data;

endmodule
