// One ingress lane, stages I0 to I4
//
// A descriptor is taken into a two-entry skid buffer (I0), hashed while its
// remap set is read (I1), compared with the set's four ways (I2), routed by
// the tracker's pointers (I3) and built into an egress request (I4) that waits
// for its staging queue. A write that has to wait for its chunk's copy steps
// aside from I3 into a one-entry side buffer, and later requests go past it
// unless they are for its 256 B block. Otherwise the lane is in order and a
// stall holds every stage behind it. A request remembers whether the table was
// written after its lookup, so the tracker can tell when no stale lookup is
// left.

module ilv_ingress (
  input  logic                clk,
  input  logic                rst_next,
  input  logic                stop_next,
  input  logic                rst_raw,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [63:0]         req_desc,

  output logic                accept,
  output logic [18:0]         accept_region,
  output logic                accept_nosample,

  input  logic [6:0][31:0]    hash_mask,

  output logic                lk_read,
  output logic [7:0]          lk_set,
  input  logic [127:0]        lk_data,
  input  logic                tbl_busy,
  input  logic                tbl_write,

  output logic [18:0]         trk_next_region,
  output logic [8:0]          trk_next_chunk,
  output logic                trk_next_read,
  output logic                trk_move,
  output logic [18:0]         trk_region,
  output logic [8:0]          trk_chunk,
  output logic                trk_read,
  input  logic                trk_stall,
  input  logic                trk_new,
  input  logic [4:0]          trk_new_pc,
  input  logic [14:0]         trk_new_frame,
  output logic                trk_side_enter,
  output logic [8:0]          trk_side_chunk,
  input  logic                trk_side_stall,
  input  logic                trk_side_new,
  input  logic [4:0]          trk_side_new_pc,
  input  logic [14:0]         trk_side_new_frame,

  output logic [4:0]          place_valid,
  output logic [4:0][18:0]    place_region,
  output logic [4:0][8:0]     place_chunk,
  output logic                stale,

  output logic                eg_valid,
  output logic [1:0]          eg_ctl,
  output logic [63:0]         eg_req,
  input  logic                eg_ready,
  input  logic [3:0]          eg_room
);

  // own copy of the reset
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  typedef struct packed {
    logic [39:5]  addr;
    logic [11:0]  id;
    logic [2:0]   cmd;
    logic [3:0]   qos;
    logic [2:0]   beats;
  } desc_t;

  // Own copy of the stop flag
  // req_ready must come from flops, so the lane registers the stop of the
  // next cycle. The reset synchronizer still closes the port at once.
  logic stop;

  always_ff @(posedge clk) begin
    stop <= stop_next;
  end

  // I0 skid buffer
  logic [1:0]       skid_count;
  logic [1:0][63:0] skid;
  logic             go0;
  logic             take;

  assign req_ready = (skid_count != 2'd2) & ~stop & ~rst_raw;
  assign take = req_valid & req_ready;

  // Accepted requests reach the sampler a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
    end else begin
      accept <= take;
    end
    accept_region <= req_desc[39:21];
    accept_nosample <= req_desc[63];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 2'(take) - 2'(go0);
    end
  end

  always_ff @(posedge clk) begin
    if (go0 && skid_count == 2'd2) begin
      skid[0] <= skid[1];
    end else if (take && skid_count == 2'(go0)) begin
      skid[0] <= req_desc;
    end

    if (take && skid_count == 2'(go0) + 2'd1) begin
      skid[1] <= req_desc;
    end
  end

  // Descriptor decode
  desc_t decoded;

  assign decoded.addr = skid[0][39:5];
  assign decoded.id = skid[0][51:40];
  assign decoded.cmd = skid[0][54:52];
  assign decoded.qos = skid[0][59:56];
  assign decoded.beats = skid[0][62:60];

  // Stage registers
  logic        valid1;
  desc_t       desc1;
  logic        valid2;
  desc_t       desc2;
  logic [4:0]  hash_pc2;
  logic [1:0]  bg2;
  logic        fresh2;
  logic        stale2;
  logic        valid3;
  desc_t       desc3;
  logic [4:0]  hash_pc3;
  logic [1:0]  bg3;
  logic        hit3;
  logic [4:0]  way_pc3;
  logic [14:0] way_frame3;
  logic        stale3;
  logic        valid4;
  desc_t       desc4;
  logic [1:0]  bg4;
  logic        remap4;
  logic [4:0]  pc4;
  logic [14:0] frame4;
  logic [3:0]  ctl4;

  // Side buffer
  logic        side_valid;
  desc_t       side_desc;
  logic [4:0]  side_hash_pc;
  logic [1:0]  side_bg;
  logic        side_hit;
  logic [4:0]  side_way_pc;
  logic [14:0] side_way_frame;
  logic        side_stale;

  // Stage moves
  logic go1;
  logic go2;
  logic go3;
  logic room4;
  logic side_enter;
  logic side_go;
  logic side_block;

  // I3 moves on only when I4 is empty or its queue has room for it in any
  // case. The exact acceptance comes too late for the stall chain, and the
  // room flag only holds I3 back when the queue is nearly full. The side
  // buffer is older than I3 and goes into I4 first.
  assign room4 = ~valid4 | (|(ctl4 & eg_room));
  assign side_enter = valid3 & trk_stall & ~side_valid;
  assign side_go = side_valid & ~trk_side_stall & room4;
  assign go3 = valid3 & ~trk_stall & ~side_block & ~side_go & room4;
  assign go2 = valid2 & (~valid3 | go3 | side_enter);
  assign go1 = valid1 & (~valid2 | go2) & ~tbl_busy;
  assign go0 = (skid_count != 2'd0) & (~valid1 | go1);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= go0 | (valid1 & ~go1);
      valid2 <= go1 | (valid2 & ~go2);
      valid3 <= go2 | (valid3 & ~go3 & ~side_enter);
      valid4 <= go3 | side_go | (valid4 & ~eg_ready);
    end
  end

  // I1 hash and set read
  logic [4:0] hash_pc1;
  logic [1:0] bg1;

  ilv_hash u_hash (
    .addr   (desc1.addr[39:8]),
    .mask   (hash_mask),
    .parity ({bg1, hash_pc1})
  );

  // The set is read in every cycle that I1 holds a request, so that the
  // macro enable does not wait for the stall chain. Only the read of the
  // cycle in which the request moves on is used.
  assign lk_read = valid1 & ~tbl_busy;
  assign lk_set = desc1.addr[28:21];

  always_ff @(posedge clk) begin
    if (go0) begin
      desc1 <= decoded;
    end
  end

  // I2 way compare
  logic        way_hit;
  logic [4:0]  way_pc;
  logic [14:0] way_frame;
  logic        hold_hit;
  logic [4:0]  hold_pc;
  logic [14:0] hold_frame;
  logic        cmp_hit;
  logic [4:0]  cmp_pc;
  logic [14:0] cmp_frame;

  always_comb begin
    way_hit = 1'b0;
    way_pc = '0;
    way_frame = '0;
    for (int w = 3; w >= 0; w--) begin
      if (lk_data[32 * w + 31] && lk_data[32 * w + 20 +: 11] == desc2.addr[39:29]) begin
        way_hit = 1'b1;
        way_pc = lk_data[32 * w + 15 +: 5];
        way_frame = lk_data[32 * w +: 15];
      end
    end
  end

  // Keep the compare result, because a later read replaces the set word
  always_ff @(posedge clk) begin
    if (fresh2) begin
      hold_hit <= way_hit;
      hold_pc <= way_pc;
      hold_frame <= way_frame;
    end
  end

  assign cmp_hit = fresh2 ? way_hit : hold_hit;
  assign cmp_pc = fresh2 ? way_pc : hold_pc;
  assign cmp_frame = fresh2 ? way_frame : hold_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh2 <= 1'b0;
    end else begin
      fresh2 <= go1;
    end
  end

  always_ff @(posedge clk) begin
    if (go1) begin
      desc2 <= desc1;
      hash_pc2 <= hash_pc1;
      bg2 <= bg1;
    end
  end

  // Lookups older than a table write
  always_ff @(posedge clk) begin
    if (rst) begin
      stale2 <= 1'b0;
      stale3 <= 1'b0;
    end else begin
      if (go1) begin
        stale2 <= 1'b0;
      end else begin
        stale2 <= stale2 | tbl_write;
      end

      if (go2) begin
        stale3 <= stale2 | tbl_write;
      end else begin
        stale3 <= stale3 | tbl_write;
      end
    end
  end

  assign stale = (valid2 & stale2) | (valid3 & stale3) | (side_valid & side_stale);

  // I3 tracker route
  always_ff @(posedge clk) begin
    if (go2) begin
      desc3 <= desc2;
      hash_pc3 <= hash_pc2;
      bg3 <= bg2;
      hit3 <= cmp_hit;
      way_pc3 <= cmp_pc;
      way_frame3 <= cmp_frame;
    end
  end

  assign trk_next_region = desc2.addr[39:21];
  assign trk_next_chunk = desc2.addr[20:12];
  assign trk_move = go2;
  assign trk_region = desc3.addr[39:21];
  assign trk_chunk = desc3.addr[20:12];
  assign trk_next_read = desc2.cmd == 3'd0;
  assign trk_read = desc3.cmd == 3'd0;

  // I3 side buffer
  // Takes a write that the tracker holds at I3, and gives it back to I4 once
  // the tracker routes it. A request for the same 256 B block stays at I3
  // behind it, which keeps every pair of overlapping requests in order,
  // because no request crosses a block. The block compare is registered a
  // cycle ahead for the three ways the pair can be filled (I2 behind an
  // entering write, I2 moving up past the buffer, I3 staying), so that it
  // stays out of the stall chain.
  logic same_enter;
  logic same_move;
  logic same_stay;
  logic side_entered;
  logic moved3;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
      side_stale <= 1'b0;
    end else begin
      side_valid <= side_enter | (side_valid & ~side_go);
      if (side_enter) begin
        side_stale <= stale3 | tbl_write;
      end else begin
        side_stale <= side_stale | tbl_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_enter) begin
      side_desc <= desc3;
      side_hash_pc <= hash_pc3;
      side_bg <= bg3;
      side_hit <= hit3;
      side_way_pc <= way_pc3;
      side_way_frame <= way_frame3;
    end
  end

  always_ff @(posedge clk) begin
    side_entered <= side_enter;
    moved3 <= go2;
    same_enter <= desc2.addr[39:8] == desc3.addr[39:8];
    same_move <= desc2.addr[39:8] == side_desc.addr[39:8];
    same_stay <= desc3.addr[39:8] == side_desc.addr[39:8];
  end

  assign side_block = side_valid & (side_entered ? same_enter : moved3 ? same_move : same_stay);

  assign trk_side_enter = side_enter;
  assign trk_side_chunk = side_desc.addr[20:12];

  // I4 load, from the side buffer or from I3
  always_ff @(posedge clk) begin
    if (side_go) begin
      desc4 <= side_desc;
      bg4 <= side_bg;
      if (trk_side_new) begin
        remap4 <= 1'b1;
        pc4 <= trk_side_new_pc;
        frame4 <= trk_side_new_frame;
        ctl4 <= 4'd1 << trk_side_new_pc[4:3];
      end else if (side_hit) begin
        remap4 <= 1'b1;
        pc4 <= side_way_pc;
        frame4 <= side_way_frame;
        ctl4 <= 4'd1 << side_way_pc[4:3];
      end else begin
        remap4 <= 1'b0;
        pc4 <= side_hash_pc;
        frame4 <= '0;
        ctl4 <= 4'd1 << side_hash_pc[4:3];
      end
    end else if (go3) begin
      desc4 <= desc3;
      bg4 <= bg3;
      if (trk_new) begin
        remap4 <= 1'b1;
        pc4 <= trk_new_pc;
        frame4 <= trk_new_frame;
        ctl4 <= 4'd1 << trk_new_pc[4:3];
      end else if (hit3) begin
        remap4 <= 1'b1;
        pc4 <= way_pc3;
        frame4 <= way_frame3;
        ctl4 <= 4'd1 << way_pc3[4:3];
      end else begin
        remap4 <= 1'b0;
        pc4 <= hash_pc3;
        frame4 <= '0;
        ctl4 <= 4'd1 << hash_pc3[4:3];
      end
    end
  end

  // I4 egress request
  assign eg_valid = valid4;
  assign eg_ctl = pc4[4:3];
  assign eg_req[34:0] = remap4 ? {4'b0000, frame4, desc4.addr[20:5]} : desc4.addr[39:5];
  assign eg_req[37:35] = pc4[2:0];
  assign eg_req[39:38] = bg4;
  assign eg_req[40] = remap4;
  assign eg_req[43:41] = desc4.beats;
  assign eg_req[55:44] = desc4.id;
  assign eg_req[59:56] = {1'b0, desc4.cmd};
  assign eg_req[63:60] = desc4.qos;

  // Places for the copy-start wait
  assign place_valid = {valid3, valid2, valid1, skid_count == 2'd2, skid_count != 2'd0};
  assign place_region = {desc3.addr[39:21], desc2.addr[39:21], desc1.addr[39:21], skid[1][39:21], skid[0][39:21]};
  assign place_chunk = {desc3.addr[20:12], desc2.addr[20:12], desc1.addr[20:12], skid[1][20:12], skid[0][20:12]};

endmodule
