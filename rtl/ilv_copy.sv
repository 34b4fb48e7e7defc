// Copy engine.
// Up to four chunks are copied at once in chunk slots, each moving as 16 reads
// of 256 B from the old place and 16 writes to the new one. Read data lands in
// one of 16 buffer lines of eight beats (even beats in macro 0, odd beats in
// macro 1), and a full line is written out as a copy write request plus eight
// beats on cpwr. A chunk starts only after the lanes have had up to 32 cycles
// to clear it, and writes of one migration leave in chunk order so that every
// 16 completions at the destination close exactly one chunk.

module ilv_copy (
  input  logic                clk,
  input  logic                rst_next,

  // registers
  input  logic                copy_enable,
  input  logic [7:0]          pace_writes,
  input  logic [7:0]          pace_fill,
  input  logic [1:0][31:0]    bg_mask,

  input  logic                mc_busy_next,

  // tracker
  input  logic                offer_valid,
  input  logic [5:0]          offer_entry,
  input  logic [18:0]         offer_region,
  input  logic [8:0]          offer_chunk,
  input  logic                offer_remig,
  input  logic [4:0]          offer_src_pc,
  input  logic [14:0]         offer_src_frame,
  input  logic [4:0]          offer_dst_pc,
  input  logic [14:0]         offer_dst_frame,
  output logic                start_valid,
  output logic [5:0]          start_entry,

  // lane requests in I0 to I3
  input  logic [9:0]          lane_place_valid,
  input  logic [9:0][18:0]    lane_place_region,
  input  logic [9:0][8:0]     lane_place_chunk,

  // staging queues
  output logic                cp_valid,
  output logic [1:0]          cp_ctl,
  output logic [63:0]         cp_req,
  input  logic                cp_ready,
  input  logic [3:0][7:0]     ctl_fill,

  // copy read data
  input  logic                cprd_valid,
  output logic                cprd_ready,
  input  logic [2:0]          cprd_tag,
  input  logic [3:0]          cprd_line,
  input  logic [2:0]          cprd_beat,
  input  logic [255:0]        cprd_data,

  // copy write data
  output logic                cpwr_valid,
  input  logic                cpwr_ready,
  output logic [11:0]         cpwr_id,
  output logic [4:0]          cpwr_pc,
  output logic [2:0]          cpwr_beat,
  output logic [255:0]        cpwr_data
);

  // own copy of the reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  localparam int SLOTS = 4;
  localparam int LINES = 16;
  localparam int RECORDS = 4;

  localparam logic [1:0] LINE_FREE = 2'd0;
  localparam logic [1:0] LINE_READING = 2'd1;
  localparam logic [1:0] LINE_FULL = 2'd2;
  localparam logic [1:0] LINE_SENDING = 2'd3;

  // own copy of the memory-reset flag
  logic mc_busy;

  always_ff @(posedge clk) begin
    mc_busy <= mc_busy_next;
  end

  // epoch
  // No reset, because a controller can hold copy reads of this epoch across
  // rst_fab_n. Only the start of a memory-side handshake changes it, and
  // mc_busy stays 0 while the fabric side's reset synchronizer is asserted.
  logic busy_seen;
  logic epoch;

  always_ff @(posedge clk) begin
    busy_seen <= mc_busy;
    if (mc_busy && !busy_seen) begin
      epoch <= !epoch;
    end
  end

  // chunk slots
  logic [SLOTS-1:0]           slot_valid;
  logic [SLOTS-1:0][5:0]      slot_entry;
  logic [SLOTS-1:0][18:0]     slot_region;
  logic [SLOTS-1:0][8:0]      slot_chunk;
  logic [SLOTS-1:0]           slot_remig;
  logic [SLOTS-1:0][4:0]      slot_src_pc;
  logic [SLOTS-1:0][14:0]     slot_src_frame;
  logic [SLOTS-1:0][4:0]      slot_dst_pc;
  logic [SLOTS-1:0][14:0]     slot_dst_frame;
  logic [SLOTS-1:0][4:0]      slot_reads;
  logic [SLOTS-1:0][4:0]      slot_writes;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;
  logic                       slot_free_any;
  logic [1:0]                 slot_free_index;

  // pick stage
  logic                       pick_valid;
  logic                       pick_is_write;
  logic [1:0]                 pick_slot;
  logic [3:0]                 pick_line;
  logic [3:0]                 pick_block;

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_index = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_free_any = 1'b1;
        slot_free_index = 2'(i);
      end
    end
  end

  // chunk start
  // The offer is latched and held while either lane has a request for the
  // chunk in I0 to I3, for at most 32 cycles. The decision is registered as
  // start_valid, the tracker moves s at the end of that cycle, and the slot
  // is filled at the same edge. The chunk's first read reaches the staging
  // queue no earlier than four cycles after start_valid, so it is behind
  // every request that I3 routed before s moved.
  logic        start_wait;
  logic [5:0]  wait_count;
  logic [5:0]  pend_entry;
  logic [18:0] pend_region;
  logic [8:0]  pend_chunk;
  logic        pend_remig;
  logic [4:0]  pend_src_pc;
  logic [14:0] pend_src_frame;
  logic [4:0]  pend_dst_pc;
  logic [14:0] pend_dst_frame;
  logic        lane_conflict;
  logic        offer_take;
  logic        start_now;

  always_comb begin
    lane_conflict = 1'b0;
    for (int p = 0; p < 10; p++) begin
      if (lane_place_valid[p] && lane_place_region[p] == pend_region && lane_place_chunk[p] == pend_chunk) begin
        lane_conflict = 1'b1;
      end
    end
  end

  assign offer_take = !start_wait && !start_valid && offer_valid && copy_enable && !mc_busy && slot_free_any;
  assign start_now = start_wait && !mc_busy && copy_enable && (!lane_conflict || wait_count == 6'd32);
  assign start_entry = pend_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end
    else begin
      start_valid <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_wait <= 1'b0;
      wait_count <= 6'd0;
    end
    else if (offer_take) begin
      start_wait <= 1'b1;
      wait_count <= 6'd0;
    end
    else begin
      if (start_now || mc_busy || !copy_enable) begin
        start_wait <= 1'b0;
      end

      // Counting on past the end of the wait is harmless, the next offer
      // restarts the count.
      if (start_wait) begin
        wait_count <= wait_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_take) begin
      pend_entry <= offer_entry;
      pend_region <= offer_region;
      pend_chunk <= offer_chunk;
      pend_remig <= offer_remig;
      pend_src_pc <= offer_src_pc;
      pend_src_frame <= offer_src_frame;
      pend_dst_pc <= offer_dst_pc;
      pend_dst_frame <= offer_dst_frame;
    end
  end

  // write pacing
  // Four records count the copy writes of each destination pc in the
  // current 256-cycle period. A write to a pc without a record waits for a
  // free record or for the period to end.
  logic [7:0]                pace_cycle;
  logic [RECORDS-1:0]        record_valid;
  logic [RECORDS-1:0][4:0]   record_pc;
  logic [RECORDS-1:0][7:0]   record_count;
  logic [SLOTS-1:0]          pace_ok;
  logic                      record_free_any;
  logic [1:0]                record_free_index;

  always_comb begin
    record_free_any = 1'b0;
    record_free_index = 2'd0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (!record_valid[r]) begin
        record_free_any = 1'b1;
        record_free_index = 2'(r);
      end
    end
  end

  // The record of each slot's destination is looked up a cycle ahead.
  logic [SLOTS-1:0]      slot_record_hit;
  logic [SLOTS-1:0][1:0] slot_record;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_record_hit[i] <= 1'b0;
      slot_record[i] <= 2'd0;
      for (int r = 0; r < RECORDS; r++) begin
        if (record_valid[r] && record_pc[r] == slot_dst_pc[i]) begin
          slot_record_hit[i] <= 1'b1;
          slot_record[i] <= 2'(r);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_record_hit[i] && record_valid[slot_record[i]]) begin
        pace_ok[i] = record_count[slot_record[i]] < pace_writes;
      end
      else begin
        pace_ok[i] = record_free_any && pace_writes != 8'd0;
      end
    end
  end

  // slot eligibility
  // Registered, because the pick behind it is already deep. A flag can only
  // be late by one cycle, and the pick stage is busy in that cycle. No write
  // is allowed while a write waits in the pick stage, because its pacing
  // record is charged only when it leaves.
  logic [SLOTS-1:0] slot_blocked;
  logic [SLOTS-1:0] slot_write_ok;
  logic [SLOTS-1:0] slot_read_ok;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && slot_valid[j] && slot_older[j][i] && slot_entry[j] == slot_entry[i]) begin
          slot_blocked[i] = 1'b1;
        end
      end
    end
  end

  // buffer lines
  logic [LINES-1:0][1:0] line_state;
  logic [LINES-1:0][1:0] line_slot;
  logic [LINES-1:0][3:0] line_block;
  logic [LINES-1:0][3:0] line_beats;
  logic [LINES-1:0][3:0] line_beats_next;
  logic [LINES-1:0]      line_filled;
  logic [LINES-1:0][2:0] line_got;
  logic [LINES-1:0][3:0] line_seq;
  logic [SLOTS-1:0][3:0] slot_filled;
  logic                  arrive_last;
  logic [1:0]            arrive_slot;
  logic                  sending_full;

  // line share of each migration
  // Lines that wait for their write hold a paced destination's data, so one
  // migration could otherwise fill every line and starve the others. Each
  // migration among the slots gets an equal share of the lines.
  logic [SLOTS-1:0][4:0] slot_lines;
  logic [SLOTS-1:0][4:0] entry_lines;
  logic [SLOTS-1:0]      entry_first;
  logic [SLOTS-1:0]      read_blocked;
  logic [2:0]            entry_total;
  logic [4:0]            line_share;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [4:0] count;
      count = 5'd0;
      for (int l = 0; l < LINES; l++) begin
        if ((line_state[l] == LINE_READING || line_state[l] == LINE_FULL) && line_slot[l] == 2'(i)) begin
          count = count + 5'd1;
        end
      end
      slot_lines[i] <= count;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_lines[i] = 5'd0;
      entry_first[i] = slot_valid[i];
      read_blocked[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_valid[j] && slot_entry[j] == slot_entry[i]) begin
          entry_lines[i] = entry_lines[i] + slot_lines[j];
          if (j != i && slot_older[j][i]) begin
            entry_first[i] = 1'b0;
            read_blocked[i] = read_blocked[i] || !slot_reads[j][4];
          end
        end
      end
    end
  end

  always_comb begin
    entry_total = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      entry_total = entry_total + 3'(entry_first[i]);
    end
    case (entry_total)
      3'd2: line_share = 5'd8;
      3'd3: line_share = 5'd5;
      3'd4: line_share = 5'd4;
      default: line_share = 5'd16;
    endcase
  end

  // The flags are one cycle old and the line counts two. A read can only be
  // held back late, never let through early, except that a migration can
  // take a line or two above its share, which is harmless.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        slot_write_ok[i] <= 1'b0;
        slot_read_ok[i] <= 1'b0;
      end
      else begin
        slot_write_ok[i] <= slot_valid[i] && !slot_blocked[i] && pace_ok[i] && ctl_fill[slot_dst_pc[i][4:3]] <= pace_fill && !(pick_valid && pick_is_write);
        slot_read_ok[i] <= slot_valid[i] && copy_enable && ctl_fill[slot_src_pc[i][4:3]] <= pace_fill && !read_blocked[i] && entry_lines[i] < line_share;
      end
    end
  end

  // pick
  // One read or write is picked into the pick stage, and its line and slot
  // are updated at once. Writes go first, because they free lines. Reads
  // take the lowest free line, as one-hot vectors.
  logic [LINES-1:0] write_hot;
  logic [LINES-1:0] read_hot;
  logic             write_found;
  logic [3:0]       write_line;
  logic [1:0]       write_slot;
  logic [3:0]       write_block;
  logic             read_slot_found;
  logic [1:0]       read_slot;
  logic             read_line_found;
  logic [3:0]       read_line;
  logic             pick_write;
  logic             pick_read;

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [LINES-1:0] lowest_line(input logic [LINES-1:0] request);
    logic [LINES-1:0] prefix;
    prefix = request;
    for (int step = 1; step < LINES; step = step * 2) begin
      for (int l = LINES - 1; l >= step; l--) begin
        prefix[l] = prefix[l] | prefix[l - step];
      end
    end
    return request & ~(prefix << 1);
  endfunction

  always_comb begin
    logic [LINES-1:0] write_ready;
    logic [LINES-1:0] read_ready;
    for (int l = 0; l < LINES; l++) begin
      write_ready[l] = line_state[l] == LINE_FULL && slot_write_ok[line_slot[l]] && line_seq[l] == slot_writes[line_slot[l]][3:0];
      read_ready[l] = line_state[l] == LINE_FREE;
    end
    write_hot = lowest_line(write_ready);
    read_hot = lowest_line(read_ready);
    write_found = |write_ready;
    read_line_found = |read_ready;
  end

  always_comb begin
    write_line = 4'd0;
    write_slot = 2'd0;
    write_block = 4'd0;
    read_line = 4'd0;
    for (int l = 0; l < LINES; l++) begin
      write_line = write_line | ({4{write_hot[l]}} & 4'(l));
      write_slot = write_slot | ({2{write_hot[l]}} & line_slot[l]);
      write_block = write_block | ({4{write_hot[l]}} & line_block[l]);
      read_line = read_line | ({4{read_hot[l]}} & 4'(l));
    end
  end

  always_comb begin
    logic [SLOTS-1:0] ready;
    for (int i = 0; i < SLOTS; i++) begin
      ready[i] = slot_read_ok[i] && slot_valid[i] && !slot_reads[i][4];
    end
    read_slot_found = 1'b0;
    read_slot = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && ready[j] && slot_older[j][i]) begin
          younger = 1'b1;
        end
      end
      if (ready[i] && !younger) begin
        read_slot_found = 1'b1;
        read_slot = 2'(i);
      end
    end
  end

  assign pick_write = !pick_valid && !mc_busy && write_found && !sending_full;
  assign pick_read = !pick_valid && !mc_busy && !pick_write && read_slot_found && read_line_found;

  // request formatting
  logic [1:0]  form_slot;
  logic [31:0] form_address;
  logic [1:0]  form_bg;
  logic [63:0] form_request;
  logic [1:0]  form_ctl;
  logic [4:0]  form_dst_pc;
  logic [4:0]  form_entry;

  assign form_slot = pick_slot;
  assign form_address = {slot_region[form_slot], slot_chunk[form_slot], pick_block};
  assign form_dst_pc = slot_dst_pc[form_slot];
  assign form_entry = slot_entry[form_slot][4:0];

  // bank group
  // The hash is linear, so the part over the slot's region and chunk is
  // registered for each slot and only the block bits are hashed here.
  logic [SLOTS-1:0][1:0] slot_bg;
  logic [1:0]            block_bg;

  ilv_hash #(
    .OUTPUTS (2)
  ) u_hash (
    .addr   ({28'd0, pick_block}),
    .mask   (bg_mask),
    .parity (block_bg)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < 2; k++) begin
        slot_bg[i][k] <= ^({slot_region[i], slot_chunk[i], 4'd0} & bg_mask[k]);
      end
    end
  end

  assign form_bg = slot_bg[form_slot] ^ block_bg;

  always_comb begin
    logic [34:0] location;
    logic [4:0]  pc;
    logic        remap;
    logic [11:0] tag;
    logic [3:0]  command;
    if (pick_is_write) begin
      location = {4'd0, slot_dst_frame[form_slot], slot_chunk[form_slot], pick_block, 3'd0};
      pc = slot_dst_pc[form_slot];
      remap = 1'b1;
      tag = {2'b11, epoch, form_entry, pick_line};
      command = 4'd9;
    end
    else begin
      location = slot_remig[form_slot] ? {4'd0, slot_src_frame[form_slot], slot_chunk[form_slot], pick_block, 3'd0} : {form_address, 3'd0};
      pc = slot_src_pc[form_slot];
      remap = slot_remig[form_slot];
      tag = {2'b10, epoch, 5'd0, pick_line};
      command = 4'd8;
    end
    form_request = {4'd0, command, tag, 3'd7, remap, form_bg, pc[2:0], location};
    form_ctl = pc[4:3];
  end

  // pick and request stages
  // The request's constant fields (copy command bit, tag bit 11, qos) are
  // wired, not registered: synthesis drops a register that only holds a
  // constant, and the RTL check then finds it without a partner.
  logic [54:0] cp_fields;
  logic       cp_write;
  logic [3:0] cp_line;
  logic [4:0] cp_dst_pc;
  logic [4:0] cp_entry;
  logic       cp_accept;
  logic       pick_to_request;

  assign cp_accept = cp_valid && cp_ready;
  assign pick_to_request = pick_valid && !cp_valid;

  always_ff @(posedge clk) begin
    if (rst || mc_busy) begin
      pick_valid <= 1'b0;
      cp_valid <= 1'b0;
    end
    else begin
      if (pick_write || pick_read) begin
        pick_valid <= 1'b1;
      end
      else if (pick_to_request) begin
        pick_valid <= 1'b0;
      end

      if (pick_to_request) begin
        cp_valid <= 1'b1;
      end
      else if (cp_accept) begin
        cp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_write) begin
      pick_is_write <= 1'b1;
      pick_slot <= write_slot;
      pick_line <= write_line;
      pick_block <= write_block;
    end
    else if (pick_read) begin
      pick_is_write <= 1'b0;
      pick_slot <= read_slot;
      pick_line <= read_line;
      pick_block <= slot_reads[read_slot][3:0];
    end

    if (pick_to_request) begin
      cp_ctl <= form_ctl;
      cp_fields <= {form_request[58:56], form_request[54:44], form_request[40:0]};
      cp_write <= pick_is_write;
      cp_line <= pick_line;
      cp_dst_pc <= form_dst_pc;
      cp_entry <= form_entry;
    end
  end

  assign cp_req = {4'd0, 1'b1, cp_fields[54:52], 1'b1, cp_fields[51:41], 3'd7, cp_fields[40:0]};

  // pacing records
  // A write is charged to its record when it leaves the pick stage. While a
  // write waits there no other write is picked, so the count is never seen
  // stale.
  logic       pace_charge;
  logic       pace_hit;
  logic [1:0] pace_record;
  logic [4:0] pace_pc;

  assign pace_charge = pick_to_request && pick_is_write;
  assign pace_hit = slot_record_hit[pick_slot] && record_valid[slot_record[pick_slot]];
  assign pace_record = pace_hit ? slot_record[pick_slot] : record_free_index;
  assign pace_pc = slot_dst_pc[pick_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_cycle <= 8'd0;
      record_valid <= '0;
    end
    else begin
      pace_cycle <= pace_cycle + 8'd1;
      if (pace_cycle == 8'hff) begin
        record_valid <= '0;
        if (pace_charge) begin
          record_valid[0] <= 1'b1;
          record_pc[0] <= pace_pc;
          record_count[0] <= 8'd1;
        end
      end
      else if (pace_charge) begin
        record_valid[pace_record] <= 1'b1;
        if (pace_hit) begin
          record_count[pace_record] <= record_count[pace_record] + 8'd1;
        end
        else begin
          record_pc[pace_record] <= pace_pc;
          record_count[pace_record] <= 8'd1;
        end
      end
    end
  end

  // slot updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst || mc_busy) begin
        slot_valid[i] <= 1'b0;
      end
      else if (start_valid && slot_free_index == 2'(i)) begin
        slot_valid[i] <= 1'b1;
      end
      else if (slot_writes[i][4] && !(pick_valid && pick_slot == 2'(i))) begin
        slot_valid[i] <= 1'b0;
      end

      if (start_valid && slot_free_index == 2'(i)) begin
        slot_entry[i] <= pend_entry;
        slot_region[i] <= pend_region;
        slot_chunk[i] <= pend_chunk;
        slot_remig[i] <= pend_remig;
        slot_src_pc[i] <= pend_src_pc;
        slot_src_frame[i] <= pend_src_frame;
        slot_dst_pc[i] <= pend_dst_pc;
        slot_dst_frame[i] <= pend_dst_frame;
        slot_reads[i] <= 5'd0;
        slot_writes[i] <= 5'd0;
        slot_filled[i] <= 4'd0;
        for (int j = 0; j < SLOTS; j++) begin
          slot_older[i][j] <= 1'b0;
          slot_older[j][i] <= slot_valid[j];
        end
      end
      else begin
        if (pick_read && read_slot == 2'(i)) begin
          slot_reads[i] <= slot_reads[i] + 5'd1;
        end
        if (pick_write && write_slot == 2'(i)) begin
          slot_writes[i] <= slot_writes[i] + 5'd1;
        end
        if (arrive_last && arrive_slot == 2'(i)) begin
          slot_filled[i] <= slot_filled[i] + 4'd1;
        end
      end
    end
  end

  // read data input
  // Beats are registered before they are checked, to keep the input ports
  // off the macro pins.
  logic         arrive_valid;
  logic [2:0]   arrive_beat;
  logic [255:0] arrive_data;
  logic [3:0]   arrive_line;
  logic [15:0]  arrive_hot;
  logic         arrive_reading;
  logic         arrive_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      cprd_ready <= 1'b0;
      arrive_valid <= 1'b0;
    end
    else begin
      cprd_ready <= 1'b1;
      arrive_valid <= cprd_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_line <= cprd_line;
    arrive_hot <= 16'd1 << cprd_line;
    arrive_beat <= cprd_beat;
    arrive_data <= cprd_data;
  end

  // The tag is checked against the epoch of the cycle in which the beat is
  // looked at, as it is registered, so the epoch flop stays off the macro pins.
  logic epoch_next;
  logic arrive_current;

  assign epoch_next = (mc_busy && !busy_seen) ? !epoch : epoch;

  always_ff @(posedge clk) begin
    arrive_current <= cprd_tag == {2'b10, epoch_next};
  end

  // The line is checked through a one-hot copy of its number, which keeps
  // the 16-way select off the path to the macro pins.
  always_comb begin
    arrive_reading = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      arrive_reading = arrive_reading | (arrive_hot[l] && line_state[l] == LINE_READING);
    end
  end

  assign arrive_ok = arrive_valid && arrive_current && arrive_reading;

  // fill order
  // A line's place in its chunk's fill order is taken when its eighth beat
  // is accepted, before a beat can wait in the hold register, so the order
  // is that of the cprd port. A chunk writes the line whose place equals its
  // count of writes, once the line is in the buffer.
  assign arrive_last = arrive_ok && !mc_busy && line_got[arrive_line] == 3'd7;
  assign arrive_slot = line_slot[arrive_line];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (pick_read && read_hot[l]) begin
        line_got[l] <= 3'd0;
      end
      else if (arrive_ok && arrive_line == 4'(l)) begin
        line_got[l] <= line_got[l] + 3'd1;
      end

      if (arrive_last && arrive_line == 4'(l)) begin
        line_seq[l] <= slot_filled[arrive_slot];
      end
    end
  end

  // beat hold pool
  // A checked beat whose macro is read by the write-out waits in one of
  // five hold registers. Every beat has a word of its own, so the pool is no
  // queue, and each macro that is not read writes its oldest held beat, else
  // the arriving one. A macro is closed to the write-out only when the pool
  // is full and neither the pool nor the arriving beat has a beat for the
  // other macro.
  localparam int HOLDS = 5;

  logic [HOLDS-1:0]            hold_valid;
  logic [HOLDS-1:0][3:0]       hold_line;
  logic [HOLDS-1:0][2:0]       hold_beat;
  logic [HOLDS-1:0][255:0]     hold_data;
  logic [HOLDS-1:0][HOLDS-1:0] hold_older;
  logic [1:0][HOLDS-1:0]       hold_first;
  logic [1:0]                  hold_has;
  logic [1:0]                  closed;
  logic [1:0]                  write_hold;
  logic [1:0][3:0]             store_line;
  logic [HOLDS-1:0]            hold_free;
  logic [HOLDS-1:0]            hold_take;
  logic                        write_arrive;
  logic                        arrive_to_hold;

  // oldest held beat of each macro
  // Taking the lowest register instead can leave a beat there for tens of
  // cycles, and its line's write request waits all that time.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hold_has[k] = 1'b0;
      for (int i = 0; i < HOLDS; i++) begin
        hold_first[k][i] = hold_valid[i] && hold_beat[i][0] == 1'(k);
        for (int j = 0; j < HOLDS; j++) begin
          if (j != i && hold_valid[j] && hold_beat[j][0] == 1'(k) && hold_older[j][i]) begin
            hold_first[k][i] = 1'b0;
          end
        end
        hold_has[k] = hold_has[k] | hold_first[k][i];
      end
    end

    // Both macros' flags first: each macro's closing reads the other's.
    for (int k = 0; k < 2; k++) begin
      closed[k] = &hold_valid && arrive_ok && arrive_beat[0] == 1'(k) && !hold_has[1 - k];
    end
  end

  // write-out queue
  // Lines whose write request has been taken wait here in request order,
  // and the head is sent on cpwr. A memory-side reset keeps only a head
  // whose first beat has been offered. Each line keeps the epoch that its
  // request carried, so a head finished after the reset still matches its
  // own request and no later one.
  logic [1:0]      stream_count;
  logic [2:0][3:0] stream_line;
  logic [2:0][4:0] stream_pc;
  logic [2:0][4:0] stream_entry;
  logic [2:0]      stream_epoch;
  logic            cp_epoch;
  logic [2:0]      send_beat;
  logic            send_take;
  logic            stream_push;
  logic            stream_last;
  logic            head_keep;
  logic [3:0]      ring_valid;

  assign cp_epoch = cp_fields[50];
  assign send_take = cpwr_valid && cpwr_ready;
  assign stream_push = cp_accept && cp_write;
  assign stream_last = send_take && send_beat == 3'd7;
  assign head_keep = stream_count != 2'd0 && (send_beat != 3'd0 || ring_valid[0]);

  // Lines picked for writing are in the pick stage, the request stage or the
  // write-out queue, and at most three are allowed.
  assign sending_full = 3'(stream_count) + 3'(pick_valid && pick_is_write) + 3'(cp_valid && cp_write) >= 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_count <= 2'd0;
      send_beat <= 3'd0;
    end
    else begin
      if (mc_busy) begin
        stream_count <= {1'b0, head_keep && !stream_last};
      end
      else if (stream_push && !stream_last) begin
        stream_count <= stream_count + 2'd1;
      end
      else if (stream_last && !stream_push) begin
        stream_count <= stream_count - 2'd1;
      end

      if (mc_busy && !head_keep) begin
        send_beat <= 3'd0;
      end
      else if (send_take) begin
        send_beat <= send_beat + 3'd1;
      end
    end
  end

  // cpwr_ready arrives late in the cycle, so each entry's value is prepared
  // for both outcomes and stream_last only picks one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic       fill_stay;
      logic       fill_shift;
      logic [1:0] from;
      fill_stay = stream_push && stream_count == 2'(i);
      fill_shift = stream_push && stream_count == 2'(i + 1);
      from = (i < 2) ? 2'(i + 1) : 2'(i);
      if (stream_last) begin
        stream_line[i] <= fill_shift ? cp_line : stream_line[from];
        stream_pc[i] <= fill_shift ? cp_dst_pc : stream_pc[from];
        stream_entry[i] <= fill_shift ? cp_entry : stream_entry[from];
        stream_epoch[i] <= fill_shift ? cp_epoch : stream_epoch[from];
      end
      else begin
        stream_line[i] <= fill_stay ? cp_line : stream_line[i];
        stream_pc[i] <= fill_stay ? cp_dst_pc : stream_pc[i];
        stream_entry[i] <= fill_stay ? cp_entry : stream_entry[i];
        stream_epoch[i] <= fill_stay ? cp_epoch : stream_epoch[i];
      end
    end
  end

  // beats written per line
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_beats_next[l] = line_beats[l] + 4'(write_hold[0] && store_line[0] == 4'(l)) + 4'(write_hold[1] && store_line[1] == 4'(l))
                         + 4'(write_arrive && arrive_line == 4'(l));
      line_filled[l] = line_state[l] == LINE_READING && line_beats_next[l] == 4'd8;
    end
  end

  // line updates
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (rst) begin
        line_state[l] <= LINE_FREE;
      end
      else if (stream_last && stream_line[0] == 4'(l)) begin
        line_state[l] <= LINE_FREE;
      end
      else if (mc_busy) begin
        if (!(head_keep && stream_line[0] == 4'(l))) begin
          line_state[l] <= LINE_FREE;
        end
      end
      else if (pick_read && read_hot[l]) begin
        line_state[l] <= LINE_READING;
      end
      else if (line_filled[l]) begin
        line_state[l] <= LINE_FULL;
      end
      else if (pick_write && write_hot[l]) begin
        line_state[l] <= LINE_SENDING;
      end

      if (pick_read && read_hot[l]) begin
        line_slot[l] <= read_slot;
        line_block[l] <= slot_reads[read_slot][3:0];
        line_beats[l] <= 4'd0;
      end
      else begin
        line_beats[l] <= line_beats_next[l];
      end
    end
  end

  // beat fetch
  // The ring holds the next four beats to send, slot = beat[1:0], so beats
  // of the head line and the line behind it can be fetched out of order.
  // Of the unfetched beats in that window, the first whose macro is open
  // is read, and the arriving beats take the other macro.
  logic       fetch_go;
  logic [3:0] fetch_position;
  logic       fetch_far;
  logic       fetch_valid;
  logic [1:0] fetch_slot;
  logic       fetch_macro;
  logic [3:0] fetch_line;
  logic [9:0] fetch_id;
  logic [4:0] fetch_pc;

  always_comb begin
    fetch_go = 1'b0;
    fetch_position = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      logic [3:0] position;
      logic       present;
      logic       fetched;
      position = {1'b0, send_beat} + 4'(w);
      present = position[3] ? stream_count[1] && !mc_busy : stream_count != 2'd0 && (!mc_busy || head_keep);
      fetched = ring_valid[position[1:0]] || (fetch_valid && fetch_slot == position[1:0]);
      if (present && !fetched && !closed[position[0]]) begin
        fetch_go = 1'b1;
        fetch_position = position;
      end
    end
  end

  assign fetch_far = fetch_position[3];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      write_hold[k] = hold_has[k] && !(fetch_go && fetch_position[0] == 1'(k));
      store_line[k] = 4'd0;
      for (int i = 0; i < HOLDS; i++) begin
        store_line[k] = store_line[k] | ({4{hold_first[k][i]}} & hold_line[i]);
      end
    end
  end

  assign write_arrive = arrive_ok && !(fetch_go && fetch_position[0] == arrive_beat[0]) && !hold_has[arrive_beat[0]];
  assign arrive_to_hold = arrive_ok && !write_arrive;

  // The arriving beat takes the lowest register that is free after this
  // cycle's writes. The closed macros make sure there is one.
  always_comb begin
    for (int i = 0; i < HOLDS; i++) begin
      hold_free[i] = !hold_valid[i] || (write_hold[hold_beat[i][0]] && hold_first[hold_beat[i][0]][i]);
    end
    hold_take = '0;
    for (int i = HOLDS - 1; i >= 0; i--) begin
      if (hold_free[i]) begin
        hold_take = '0;
        hold_take[i] = arrive_to_hold;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLDS; i++) begin
      if (rst || mc_busy) begin
        hold_valid[i] <= 1'b0;
      end
      else if (hold_take[i]) begin
        hold_valid[i] <= 1'b1;
      end
      else if (hold_free[i]) begin
        hold_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLDS; i++) begin
      if (hold_take[i]) begin
        hold_line[i] <= arrive_line;
        hold_beat[i] <= arrive_beat;
        hold_data[i] <= arrive_data;
        for (int j = 0; j < HOLDS; j++) begin
          hold_older[i][j] <= 1'b0;
          hold_older[j][i] <= j != i;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end
    else begin
      fetch_valid <= fetch_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_slot <= fetch_position[1:0];
      fetch_macro <= fetch_position[0];
      fetch_line <= stream_line[{1'b0, fetch_far}];
      fetch_id <= {stream_epoch[{1'b0, fetch_far}], stream_entry[{1'b0, fetch_far}], stream_line[{1'b0, fetch_far}]};
      fetch_pc <= stream_pc[{1'b0, fetch_far}];
    end
  end

  // buffer macros
  logic [1:0]        ram_ce;
  logic [1:0]        ram_we;
  logic [1:0][5:0]   ram_addr;
  logic [1:0][255:0] ram_wdata;
  logic [1:0][255:0] ram_rdata;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic from_hold;
      logic from_arrive;
      logic drain;
      from_hold = write_hold[k];
      from_arrive = write_arrive && arrive_beat[0] == 1'(k);
      drain = fetch_go && fetch_position[0] == 1'(k);
      ram_ce[k] = from_hold || from_arrive || drain;
      ram_we[k] = from_hold || from_arrive;
      ram_addr[k] = {stream_line[{1'b0, fetch_far}], fetch_position[2:1]};
      if (from_hold) begin
        ram_addr[k] = {store_line[k], 2'd0};
        for (int i = 0; i < HOLDS; i++) begin
          ram_addr[k][1:0] = ram_addr[k][1:0] | ({2{hold_first[k][i]}} & hold_beat[i][2:1]);
        end
      end
      else if (from_arrive) begin
        ram_addr[k] = {arrive_line, arrive_beat[2:1]};
      end

      // A held beat of this macro is written before any arriving beat, and
      // while it is not written the macro is read, so the data select needs
      // only the pool's flags.
      ram_wdata[k] = hold_has[k] ? 256'd0 : arrive_data;
      for (int i = 0; i < HOLDS; i++) begin
        ram_wdata[k] = ram_wdata[k] | ({256{hold_first[k][i]}} & hold_data[i]);
      end
    end
  end

  ilv_sram_64x256 u_even (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  ilv_sram_64x256 u_odd (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  // write-out ring
  // Beats are offered from the ring only, so that the cpwr outputs come from
  // flops through one 4:1 multiplexer. The macro output would leave too little
  // of the cycle for the port's output budget.
  logic [3:0][255:0] ring_data;
  logic [3:0][9:0]   ring_id;
  logic [3:0][4:0]   ring_pc;
  logic [3:0][3:0]   ring_line;
  logic              landing;
  logic [1:0]        send_slot;

  assign landing = fetch_valid && !(mc_busy && !(head_keep && fetch_line == stream_line[0]));
  assign send_slot = send_beat[1:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        ring_valid[i] <= 1'b0;
      end
      else if (send_take && send_slot == 2'(i)) begin
        ring_valid[i] <= 1'b0;
      end
      else if (landing && fetch_slot == 2'(i)) begin
        ring_valid[i] <= 1'b1;
      end
      else if (mc_busy && !(head_keep && ring_line[i] == stream_line[0])) begin
        ring_valid[i] <= 1'b0;
      end

      if (landing && fetch_slot == 2'(i)) begin
        ring_data[i] <= ram_rdata[fetch_macro];
        ring_id[i] <= fetch_id;
        ring_pc[i] <= fetch_pc;
        ring_line[i] <= fetch_line;
      end
    end
  end

  // The outputs are an AND-OR over the ring with a one-hot copy of the send
  // slot, so that they are two gates from flops. The copy is kept nine times,
  // once for the tag and once for each 32 data bits, so that no buffer tree
  // sits in front of the outputs.
  logic [3:0]      send_hot;
  logic [3:0]      send_hot_next;
  logic [8:0][3:0] send_copy;

  always_comb begin
    if (rst || (mc_busy && !head_keep)) begin
      send_hot_next = 4'b0001;
    end
    else if (send_take) begin
      send_hot_next = {send_hot[2:0], send_hot[3]};
    end
    else begin
      send_hot_next = send_hot;
    end
  end

  always_ff @(posedge clk) begin
    send_hot <= send_hot_next;
  end

  for (genvar g = 0; g < 9; g++) begin : g_send
    ilv_local_reg #(
      .WIDTH (4)
    ) u_slot (
      .clk (clk),
      .d   (send_hot_next),
      .q   (send_copy[g])
    );
  end

  always_comb begin
    cpwr_valid = 1'b0;
    cpwr_id = 12'd0;
    cpwr_pc = 5'd0;
    cpwr_data = 256'd0;
    for (int i = 0; i < 4; i++) begin
      cpwr_valid = cpwr_valid | (send_copy[0][i] & ring_valid[i]);
      cpwr_id = cpwr_id | ({12{send_copy[0][i]}} & {2'b11, ring_id[i]});
      cpwr_pc = cpwr_pc | ({5{send_copy[0][i]}} & ring_pc[i]);
      for (int g = 0; g < 8; g++) begin
        cpwr_data[32 * g +: 32] = cpwr_data[32 * g +: 32] | ({32{send_copy[g + 1][i]}} & ring_data[i][32 * g +: 32]);
      end
    end
  end

  assign cpwr_beat = send_beat;

endmodule
