// Split engine
module clu_split
  import clu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ds_valid,
  output logic          ds_ready,
  input  logic [2:0]    ds_op,
  input  logic [7:0]    ds_root,
  input  logic [3:0]    ds_tag,
  input  logic [5:0]    ds_rmin,
  input  logic [5:0]    ds_rmax,
  input  logic [6:0]    ds_cmin,
  input  logic [6:0]    ds_cmax,
  input  logic [7:0]    ds_maxima,
  input  logic [15:0]   ds_centroid,
  input  logic [12:0]   ds_charge,
  input  logic [6:0]    ds_trigger,
  input  logic          flt_idle,
  output logic          eng_idle,
  output logic          fetch_wait,
  input  logic [3:0]    hold_tag,
  output logic          hold_any,
  output logic [7:0]    hold_root,
  output logic [5:0]    hold_row,
  output logic          err_lanes_set,
  output logic [7:0]    efr_req,
  output logic [71:0]   efr_addr,
  input  logic [7:0]    efr_gnt,
  input  logic [7:0]    efr_rvalid,
  input  logic [255:0]  fr_rdata,
  input  logic [2047:0] root_map,
  output logic          mx_req,
  output logic [7:0]    mx_addr,
  input  logic          mx_gnt,
  input  logic          mx_rvalid,
  input  logic [31:0]   mx_rdata,
  output logic          ph_valid,
  input  logic          ph_ready,
  output logic [2:0]    ph_type,
  output logic [1:0]    ph_kind,
  output logic [15:0]   ph_centroid,
  output logic [12:0]   ph_charge,
  output logic [6:0]    ph_trigger
);

  localparam int LANES = SEED_LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int CONTEXT_BITS = $clog2(CONTEXTS);
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int SEEDQ_DEPTH = 8;
  localparam int SEEDQ_BITS = $clog2(SEEDQ_DEPTH);
  localparam int FINISH_DEPTH = 6;
  localparam int FINISH_BITS = $clog2(FINISH_DEPTH);
  localparam int PHOTON_DEPTH = 4;
  localparam int PIPE = 8;
  localparam int SHARE_STAGE = 7;
  localparam int DIV_STAGES = 4;

  localparam logic [2:0] OP_CLUSTER = 3'd0;
  localparam logic [2:0] OP_MIP = 3'd5;

  typedef logic [CONTEXT_BITS-1:0] context_t;

  // pad queue entry
  typedef struct packed {
    context_t    ctx;
    logic        last;
    logic [3:0]  u;
    logic [3:0]  v;
    logic [11:0] data;
  } entry_t;

  // seed queue entry
  typedef struct packed {
    context_t    ctx;
    logic        last;
    logic [3:0]  u;
    logic [3:0]  v;
    logic [7:0]  index;
    logic [11:0] charge;
  } seed_entry_t;

  // cluster contexts

  logic [CONTEXTS-1:0]   ctx_busy;
  logic [CONTEXTS-1:0]   ctx_runnable;
  logic [CONTEXTS-1:0]   ctx_ready;
  logic [CONTEXTS-1:0]   ctx_split;
  logic [1:0]            ctx_pass [CONTEXTS];
  logic [COUNT_BITS-1:0] ctx_seeds [CONTEXTS];
  logic [7:0]            ctx_root [CONTEXTS];
  logic [3:0]            ctx_tag [CONTEXTS];
  logic [5:0]            ctx_rmin [CONTEXTS];
  logic [6:0]            ctx_cmin [CONTEXTS];
  logic [3:0]            ctx_height [CONTEXTS];
  logic [3:0]            ctx_width [CONTEXTS];
  logic [8:0]            ctx_row [CONTEXTS];

  logic     any_free;
  context_t free_ctx;
  logic     allocate;

  // pick the lowest free context
  always_comb begin
    any_free = 1'b0;
    free_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!ctx_busy[c]) begin
        any_free = 1'b1;
        free_ctx = context_t'(c);
      end
    end
  end

  assign allocate = ds_valid && ds_op == OP_CLUSTER && any_free;

  // flag a split cluster with more maxima than lanes
  assign err_lanes_set = allocate && ds_maxima > 8'(SEED_LANES);

  // store the box of each context
  for (genvar c = 0; c < CONTEXTS; c++) begin : box
    logic       box_write;
    logic       box_clock;
    logic [7:0] root;
    logic [3:0] tag;
    logic [5:0] rmin;
    logic [6:0] cmin;
    logic [3:0] height;
    logic [3:0] width;

    assign box_write = allocate && free_ctx == context_t'(c);

    clu_clock_gate u_gate (
      .clk(clk),
      .enable(box_write),
      .scan_en(scan_en),
      .gated_clk(box_clock)
    );

    always_ff @(posedge box_clock) begin
      root <= ds_root;
      tag <= ds_tag;
      rmin <= ds_rmin;
      cmin <= ds_cmin;
      height <= 4'(ds_rmax - ds_rmin);
      width <= 4'(ds_cmax - ds_cmin);
    end

    assign ctx_root[c] = root;
    assign ctx_tag[c] = tag;
    assign ctx_rmin[c] = rmin;
    assign ctx_cmin[c] = cmin;
    assign ctx_height[c] = height;
    assign ctx_width[c] = width;
    // the frame word of the box's first row pair
    assign ctx_row[c] = {rmin[5:1], 4'd0} + {2'd0, rmin[5:1], 2'd0};
  end

  // lowest root and top row among the contexts of one event
  always_comb begin
    hold_any = 1'b0;
    hold_root = 8'hFF;
    hold_row = 6'h3F;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_busy[c] && ctx_tag[c] == hold_tag) begin
        hold_any = 1'b1;
        if (ctx_root[c] < hold_root) begin
          hold_root = ctx_root[c];
        end
        if (ctx_rmin[c] < hold_row) begin
          hold_row = ctx_rmin[c];
        end
      end
    end
  end

  // box fetch

  // row segment of a job
  typedef struct packed {
    logic [3:0]  pending;
    logic [35:0] addr;
    logic        parity;
    logic [3:0]  u0;
    logic [3:0]  v;
    logic        last;
  } segment_t;

  function automatic segment_t segment(input logic [8:0] base, input logic parity, input logic [1:0] c0,
                                       input logic [3:0] v, input logic [1:0] k, input logic [3:0] height,
                                       input logic [3:0] width);
    logic [1:0] offset;
    for (int m = 0; m < 4; m++) begin
      offset = 2'(m) - c0;
      segment.pending[m] = {k, offset} <= width;
      segment.addr[9*m +: 9] = base + ((2'(m) < c0) ? 9'd1 : 9'd0);
    end
    segment.parity = parity;
    segment.u0 = {k, 2'b00};
    segment.v = v;
    segment.last = v == height && k == width[3:2];
  endfunction

  logic          fetch_run;
  context_t      job_ctx;
  logic          job_seed;
  logic [1:0]    job_c0;
  logic [4:0]    job_column;
  logic [8:0]    job_row;
  logic [3:0]    job_height;
  logic [3:0]    job_width;
  logic [1:0]    job_k;
  context_t      job_pointer;
  segment_t      seg;
  logic [3:0]    seg_pending;
  logic [35:0]   seg_addr;
  logic          seg_parity;
  logic [3:0]    seg_u0;
  logic [3:0]    seg_v;
  logic          seg_last;

  logic [QUEUE_BITS:0] queue_claim;
  logic [SEEDQ_BITS:0] seedq_claim;
  logic [2:0]          seg_need;
  logic          credit_ok;
  logic [3:0]    group_gnt;
  logic [3:0]    granted;
  logic          seg_done;
  logic          fetch_free;
  logic [CONTEXTS-1:0] eligible;
  logic          job_start;
  context_t      job_next;
  logic          seed_in_pass;
  logic          seed_ended;

  logic          row_end;
  logic [1:0]    next_k;
  logic [8:0]    next_row;
  segment_t      next_seg;
  segment_t      first_seg;
  logic          segment_write;
  logic          segment_clock;
  logic          job_clock;
  logic          position_write;
  logic          position_clock;

  // choose the next job in round-robin order
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = ctx_busy[c] && ctx_runnable[c];
    end
    job_next = job_pointer;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (eligible[context_t'(job_pointer + context_t'(i))]) begin
        job_next = context_t'(job_pointer + context_t'(i));
      end
    end
  end

  // Reserve room in the job's queue for the segment's banks still to be read and for the marker of the job's
  // end. A seed pass reads into the seed queue, every other pass into the pad queue.
  always_comb begin
    seg_need = 3'(seg.last);
    for (int m = 0; m < 4; m++) begin
      seg_need = seg_need + 3'(seg.pending[m]);
    end
  end

  assign credit_ok = job_seed ? {1'b0, seedq_claim} + (SEEDQ_BITS + 2)'(seg_need) <= (SEEDQ_BITS + 2)'(SEEDQ_DEPTH)
                              : {1'b0, queue_claim} + (QUEUE_BITS + 2)'(seg_need) <= (QUEUE_BITS + 2)'(QUEUE_DEPTH);
  assign group_gnt = seg.parity ? efr_gnt[7:4] : efr_gnt[3:0];
  assign granted = (fetch_run && credit_ok) ? (seg.pending & group_gnt) : 4'd0;
  assign seg_done = fetch_run && credit_ok && (seg.pending & ~group_gnt) == 4'd0;

  // a segment with room in its queue waits for banks that the labeler holds (pamir_clu yields to it)
  assign fetch_wait = fetch_run && credit_ok && !seg_done;
  assign fetch_free = !fetch_run || (seg_done && seg.last);
  assign job_start = fetch_free && |eligible;

  always_comb begin
    efr_req = 8'd0;
    if (fetch_run && credit_ok) begin
      if (seg.parity) begin
        efr_req[7:4] = seg.pending;
      end else begin
        efr_req[3:0] = seg.pending;
      end
    end
    for (int b = 0; b < 8; b++) begin
      efr_addr[9*b +: 9] = seg.addr[9*(b % 4) +: 9];
    end
  end

  // step to the next segment, or start the chosen box at its first one
  assign row_end = job_k == job_width[3:2];
  assign next_k = row_end ? 2'd0 : job_k + 2'd1;
  assign next_row = (row_end && seg.parity) ? job_row + 9'd20 : job_row;
  assign next_seg = segment(next_row + {4'd0, job_column} + {7'd0, next_k}, seg.parity ^ row_end, job_c0,
                            row_end ? seg.v + 4'd1 : seg.v, next_k, job_height, job_width);
  assign first_seg = segment(ctx_row[job_next] + {4'd0, ctx_cmin[job_next][6:2]}, ctx_rmin[job_next][0],
                             ctx_cmin[job_next][1:0], 4'd0, 2'd0, ctx_height[job_next], ctx_width[job_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run <= 1'b0;
      job_pointer <= '0;
      seg_pending <= 4'd0;
    end else begin
      if (job_start) begin
        fetch_run <= 1'b1;
        job_pointer <= job_next + context_t'(1);
        seg_pending <= first_seg.pending;
      end else if (fetch_free) begin
        fetch_run <= 1'b0;
        seg_pending <= 4'd0;
      end else if (seg_done) begin
        seg_pending <= next_seg.pending;
      end else begin
        seg_pending <= seg_pending & ~granted;
      end
    end
  end

  // load the segment at a job start or a finished segment
  assign segment_write = job_start || (seg_done && !fetch_free);

  clu_clock_gate u_segment_gate (
    .clk(clk),
    .enable(segment_write),
    .scan_en(scan_en),
    .gated_clk(segment_clock)
  );

  always_ff @(posedge segment_clock or negedge rst_n) begin
    if (!rst_n) begin
      seg_addr <= '0;
      seg_parity <= 1'b0;
      seg_u0 <= 4'd0;
      seg_v <= 4'd0;
      seg_last <= 1'b0;
    end else if (job_start) begin
      seg_addr <= first_seg.addr;
      seg_parity <= first_seg.parity;
      seg_u0 <= first_seg.u0;
      seg_v <= first_seg.v;
      seg_last <= first_seg.last;
    end else begin
      seg_addr <= next_seg.addr;
      seg_parity <= next_seg.parity;
      seg_u0 <= next_seg.u0;
      seg_v <= next_seg.v;
      seg_last <= next_seg.last;
    end
  end

  assign seg = '{pending: seg_pending, addr: seg_addr, parity: seg_parity, u0: seg_u0, v: seg_v,
                 last: seg_last};

  // take the job's box when it starts
  clu_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_start),
    .scan_en(scan_en),
    .gated_clk(job_clock)
  );

  always_ff @(posedge job_clock) begin
    job_ctx <= job_next;
    job_seed <= ctx_split[job_next] && ctx_pass[job_next] == 2'd0;
    job_c0 <= ctx_cmin[job_next][1:0];
    job_column <= ctx_cmin[job_next][6:2];
    job_height <= ctx_height[job_next];
    job_width <= ctx_width[job_next];
  end

  // step the row and block position
  assign position_write = job_start || seg_done;

  clu_clock_gate u_position_gate (
    .clk(clk),
    .enable(position_write),
    .scan_en(scan_en),
    .gated_clk(position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (job_start) begin
      job_row <= ctx_row[job_next];
      job_k <= 2'd0;
    end else begin
      job_row <= next_row;
      job_k <= next_k;
    end
  end

  // read returns and member test

  logic       read_valid [1:3];
  context_t   read_ctx [1:3];
  logic       read_seed [1:3];
  logic       read_last [1:3];
  logic [3:0] read_v [1:3];
  logic [3:0] read_u0 [1:3];
  logic [1:0] read_c0 [1:3];
  logic       read_parity [1:3];
  logic [3:0] read_mask [1:3];
  logic [2:0] read_claim [1:3];
  logic [2:0] grant_count;

  always_comb begin
    grant_count = 3'd0;
    for (int m = 0; m < 4; m++) begin
      grant_count = grant_count + {2'd0, granted[m]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        read_valid[s] <= 1'b0;
      end
    end else begin
      read_valid[1] <= |granted;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_ctx[1] <= job_ctx;
    read_seed[1] <= job_seed;
    read_last[1] <= seg_done && seg.last;
    read_v[1] <= seg.v;
    read_u0[1] <= seg.u0;
    read_c0[1] <= job_c0;
    read_parity[1] <= seg.parity;
    read_mask[1] <= granted;
    read_claim[1] <= grant_count + {2'd0, seg_done && seg.last};
    for (int s = 2; s <= 3; s++) begin
      read_ctx[s] <= read_ctx[s-1];
      read_seed[s] <= read_seed[s-1];
      read_last[s] <= read_last[s-1];
      read_v[s] <= read_v[s-1];
      read_u0[s] <= read_u0[s-1];
      read_c0[s] <= read_c0[s-1];
      read_parity[s] <= read_parity[s-1];
      read_mask[s] <= read_mask[s-1];
      read_claim[s] <= read_claim[s-1];
    end
  end

  logic [7:0]   member_root;
  logic [255:0] member_vector;
  logic [3:0]   return_member;
  logic [3:0]   return_u [4];
  logic [11:0]  return_data [4];
  logic [7:0]   return_index [4];

  // mark every label whose root is the cluster's own
  assign member_root = ctx_root[read_ctx[3]];

  always_comb begin
    member_vector[0] = 1'b0;
    for (int l = 1; l < 256; l++) begin
      member_vector[l] = root_map[8*l +: 8] == member_root;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [31:0] word;
      logic        present;
      word = read_parity[3] ? fr_rdata[32*(m+4) +: 32] : fr_rdata[32*m +: 32];
      present = read_parity[3] ? efr_rvalid[m+4] : efr_rvalid[m];
      return_member[m] = read_valid[3] && read_mask[3][m] && present
                         && word[FW_TAG_LSB +: 4] == ctx_tag[read_ctx[3]]
                         && member_vector[word[FW_LABEL_LSB +: 8]]
                         && !(read_seed[3] && word[FW_MAXIMA_LSB +: 8] == 8'd0);
      return_u[m] = read_u0[3] + {2'd0, 2'(m) - read_c0[3]};
      return_data[m] = word[FW_CHARGE_LSB +: 12];
      return_index[m] = word[FW_MAXIMA_LSB +: 8];
    end
  end

  logic        store_valid;
  context_t    store_ctx;
  logic        store_seed;
  logic        store_last;
  logic [3:0]  store_v;
  logic [3:0]  store_member;
  logic [3:0]  store_u [4];
  logic [11:0] store_data [4];
  logic [7:0]  store_index [4];
  logic [2:0]  store_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    store_ctx <= read_ctx[3];
    store_seed <= read_seed[3];
    store_last <= read_last[3];
    store_v <= read_v[3];
    store_member <= return_member;
    store_u <= return_u;
    store_data <= return_data;
    store_index <= return_index;
    store_claim <= read_claim[3];
  end

  // pad and seed queues

  entry_t              queue_mem [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   queue_count;

  seed_entry_t              seedq_mem [SEEDQ_DEPTH];
  logic [SEEDQ_BITS-1:0]    seedq_wr;
  logic [SEEDQ_BITS-1:0]    seedq_rd;
  logic [SEEDQ_BITS:0]      seedq_count;

  logic [2:0] store_count;
  logic       store_marker;
  logic [2:0] store_writes;
  logic [1:0] store_rank [4];
  logic [1:0] store_base;
  entry_t     bank_entry [4];
  logic [7:0] bank_index [4];
  logic [2:0] release_count;

  // A seed pass's words go to the seed queue, the other passes' to the pad queue
  assign store_base = store_seed ? 2'(seedq_wr) : 2'(queue_wr);

  // pack the members in order and mark the last of the pass
  always_comb begin
    logic [1:0] rank;
    rank = 2'd0;
    store_count = 3'd0;
    for (int m = 0; m < 4; m++) begin
      store_rank[m] = rank;
      rank = rank + {1'b0, store_member[m]};
      store_count = store_count + {2'd0, store_member[m]};
    end
    store_marker = store_last && store_count == 3'd0;
    store_writes = store_marker ? 3'd1 : store_count;

    for (int b = 0; b < 4; b++) begin
      bank_entry[b] = '{ctx: store_ctx, last: store_last, u: 4'd0, v: store_v, data: 12'd0};
      bank_index[b] = 8'd0;
      for (int m = 0; m < 4; m++) begin
        if (store_member[m] && store_base + store_rank[m] == 2'(b)) begin
          bank_entry[b].u = store_u[m];
          bank_entry[b].data = store_data[m];
          bank_index[b] = store_index[m];
          bank_entry[b].last = store_last && {1'b0, store_rank[m]} == store_count - 3'd1;
        end
      end
    end
  end

  assign release_count = store_claim - store_writes;

  // write each entry behind its own gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : queue_entry
    logic   entry_write;
    logic   entry_clock;
    entry_t value;

    assign entry_write = store_valid && !store_seed
                         && {1'b0, QUEUE_BITS'(QUEUE_BITS'(e) - queue_wr)} < (QUEUE_BITS + 1)'(store_writes);

    clu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= bank_entry[e % 4];
    end

    assign queue_mem[e] = value;
  end

  // The seed queue stays on the free clock, with enable multiplexers (specification, Clock gates).
  for (genvar e = 0; e < SEEDQ_DEPTH; e++) begin : seedq_entry
    logic        entry_write;
    seed_entry_t value;

    assign entry_write = store_valid && store_seed
                         && {1'b0, SEEDQ_BITS'(SEEDQ_BITS'(e) - seedq_wr)} < (SEEDQ_BITS + 1)'(store_writes);

    always_ff @(posedge clk) begin
      if (entry_write) begin
        value <= '{ctx: bank_entry[e % 4].ctx, last: bank_entry[e % 4].last, u: bank_entry[e % 4].u,
                   v: bank_entry[e % 4].v, index: bank_index[e % 4], charge: bank_entry[e % 4].data};
      end
    end

    assign seedq_mem[e] = value;
  end

  entry_t      head;
  logic        head_valid;
  logic        head_final;
  seed_entry_t seed_head;
  logic        seed_head_valid;
  logic        seed_open;
  logic [CONTEXTS-1:0] ready_now;
  logic        seed_pop;
  logic        lane_pop;
  logic        advance;
  logic        finish_full;

  assign head = queue_mem[queue_rd];
  assign head_valid = queue_count != '0;
  assign head_final = !ctx_split[head.ctx] || ctx_pass[head.ctx] == 2'd3;
  assign seed_head = seedq_mem[seedq_rd];
  assign seed_head_valid = seedq_count != '0;

  // Seed pass words go to the maxima port and the others to the lanes, each from its own queue, so that a
  // seed pass never waits behind the pads of other passes.
  // The first word of a seed pass waits one cycle after the last word of the pass before, so that the new set
  // is started in the cycle after the old one is loaded into the lanes and the candidates never change under
  // that load.
  assign seed_open = seed_in_pass || !seed_ended;
  assign mx_req = seed_head_valid && seed_open && seed_head.index != 8'd0;
  assign mx_addr = seed_head.index;
  assign seed_pop = seed_head_valid && seed_open && (seed_head.index == 8'd0 || mx_gnt);
  assign lane_pop = head_valid && advance && (ctx_ready[head.ctx] || ready_now[head.ctx])
                    && !(head.last && head_final && finish_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      queue_claim <= '0;
      seedq_wr <= '0;
      seedq_rd <= '0;
      seedq_count <= '0;
      seedq_claim <= '0;
    end else begin
      if (store_valid && !store_seed) begin
        queue_wr <= queue_wr + QUEUE_BITS'(store_writes);
      end
      if (lane_pop) begin
        queue_rd <= queue_rd + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + ((store_valid && !store_seed) ? (QUEUE_BITS + 1)'(store_writes) : '0)
                     - (QUEUE_BITS + 1)'(lane_pop);
      queue_claim <= queue_claim + (job_seed ? '0 : (QUEUE_BITS + 1)'(grant_count)
                                               + (QUEUE_BITS + 1)'(seg_done && seg.last))
                     - ((store_valid && !store_seed) ? (QUEUE_BITS + 1)'(release_count) : '0)
                     - (QUEUE_BITS + 1)'(lane_pop);

      if (store_valid && store_seed) begin
        seedq_wr <= seedq_wr + SEEDQ_BITS'(store_writes);
      end
      if (seed_pop) begin
        seedq_rd <= seedq_rd + SEEDQ_BITS'(1);
      end
      seedq_count <= seedq_count + ((store_valid && store_seed) ? (SEEDQ_BITS + 1)'(store_writes) : '0)
                     - (SEEDQ_BITS + 1)'(seed_pop);
      seedq_claim <= seedq_claim + (job_seed ? (SEEDQ_BITS + 1)'(grant_count)
                                               + (SEEDQ_BITS + 1)'(seg_done && seg.last) : '0)
                     - ((store_valid && store_seed) ? (SEEDQ_BITS + 1)'(release_count) : '0)
                     - (SEEDQ_BITS + 1)'(seed_pop);
    end
  end

  // seed selection

  logic       probe_valid [1:3];
  logic       probe_read [1:3];
  logic       probe_last [1:3];
  logic [3:0] probe_u [1:3];
  logic [3:0] probe_v [1:3];
  logic [11:0] probe_charge [1:3];

  logic [LANES-1:0] cand_valid;
  logic [11:0]      cand_q [LANES];
  logic [11:0]      cand_address [LANES];
  logic [3:0]       cand_u [LANES];
  logic [3:0]       cand_v [LANES];
  logic             cand_insert;
  logic [LANES-1:0] cand_beaten;
  logic [LANES-1:0] cand_take_new;
  logic             finalize;
  context_t         finalize_ctx;
  logic             probe_first [1:3];
  context_t         probe_ctx [1:3];
  logic             cand_fresh;
  logic [LANES-1:0] cand_live;
  logic [COUNT_BITS-1:0] cand_count;
  logic [COUNT_BITS-1:0] chosen_seeds;
  logic             unused_maxima_bits;

  // the beat rule does not use entry bits 30:24
  assign unused_maxima_bits = ^mx_rdata[30:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        probe_valid[s] <= 1'b0;
      end
    end else begin
      probe_valid[1] <= seed_pop;
      probe_valid[2] <= probe_valid[1];
      probe_valid[3] <= probe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    probe_read[1] <= seed_head.index != 8'd0;
    probe_last[1] <= seed_head.last;
    probe_first[1] <= !seed_in_pass;
    probe_ctx[1] <= seed_head.ctx;
    probe_u[1] <= seed_head.u;
    probe_charge[1] <= seed_head.charge;
    probe_v[1] <= seed_head.v;
    for (int s = 2; s <= 3; s++) begin
      probe_first[s] <= probe_first[s-1];
      probe_ctx[s] <= probe_ctx[s-1];
      probe_read[s] <= probe_read[s-1];
      probe_last[s] <= probe_last[s-1];
      probe_u[s] <= probe_u[s-1];
      probe_charge[s] <= probe_charge[s-1];
      probe_v[s] <= probe_v[s-1];
    end
  end

  // keep the best maxima in beat order
  // A candidate's entry, read from u_maxima, gives its charge and whether it is live. The next event, which can
  // start while this cluster waits for the engine, may take the entry again; its address is then not the pad's
  // place in the box. The seed pass then takes the charge from the pad's frame word, which it carries, and the
  // pad counts as live, since the labeler writes index 0 into the frame word of every candidate that is beaten.
  logic [11:0] probe_address;
  logic        probe_taken_again;
  logic [11:0] probe_q;

  assign probe_address = 12'd80 * (12'(ctx_rmin[probe_ctx[3]]) + 12'(probe_v[3]))
                         + 12'(ctx_cmin[probe_ctx[3]]) + 12'(probe_u[3]);
  assign probe_taken_again = mx_rdata[MX_ADDRESS_LSB +: 12] != probe_address;
  assign cand_insert = probe_valid[3] && probe_read[3] && mx_rvalid && (mx_rdata[MX_LIVE_BIT] || probe_taken_again);
  assign probe_q = probe_taken_again ? probe_charge[3] : mx_rdata[MX_CHARGE_LSB +: 12];

  // The frame word of a beaten candidate holds index 0, so every entry that a seed pass reads is live unless the
  // next event took it again, and only the event after the cluster's own, which the labeler labels while the
  // cluster's event is hold_tag, can have taken it.
  always_comb begin
    if (rst_n && probe_valid[3] && probe_read[3]) begin
      assert (mx_rvalid && (mx_rdata[MX_LIVE_BIT] || probe_taken_again));
      assert (!probe_taken_again || ctx_tag[probe_ctx[3]] == hold_tag);
    end
  end

  // The first word of a seed pass starts a new set.
  assign cand_fresh = probe_valid[3] && probe_first[3];
  assign cand_live = cand_fresh ? '0 : cand_valid;

  always_comb begin
    logic [11:0] new_q;
    logic [11:0] new_address;
    new_q = probe_q;
    new_address = probe_address;
    for (int k = 0; k < LANES; k++) begin
      cand_beaten[k] = !cand_live[k] || new_q > cand_q[k]
                       || (new_q == cand_q[k] && new_address < cand_address[k]);
    end
    cand_take_new[0] = cand_beaten[0];
    for (int k = 1; k < LANES; k++) begin
      cand_take_new[k] = cand_beaten[k] && !cand_beaten[k-1];
    end
  end

  always_comb begin
    cand_count = '0;
    for (int k = 0; k < LANES; k++) begin
      cand_count = cand_count + COUNT_BITS'(cand_valid[k]);
    end
  end

  assign chosen_seeds = (cand_count == '0) ? COUNT_BITS'(1) : cand_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else if (cand_insert) begin
      cand_valid <= {cand_live[LANES-2:0], 1'b1} | cand_live;
    end else begin
      cand_valid <= cand_live;
    end
  end

  // load or shift each candidate
  for (genvar k = 0; k < LANES; k++) begin : candidate
    // Candidate 0 never shifts, because a beaten candidate 0 always takes the new maximum. Its shift
    // source is itself only to keep the index in range.
    localparam int ABOVE = (k == 0) ? 0 : k - 1;

    logic        candidate_write;
    logic        candidate_clock;
    logic [11:0] q;
    logic [11:0] address;
    logic [3:0]  u;
    logic [3:0]  v;

    assign candidate_write = cand_insert && (cand_take_new[k] || cand_beaten[k]);

    clu_clock_gate u_gate (
      .clk(clk),
      .enable(candidate_write),
      .scan_en(scan_en),
      .gated_clk(candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      if (cand_take_new[k]) begin
        q <= probe_q;
        address <= probe_address;
        u <= probe_u[3];
        v <= probe_v[3];
      end else begin
        q <= cand_q[ABOVE];
        address <= cand_address[ABOVE];
        u <= cand_u[ABOVE];
        v <= cand_v[ABOVE];
      end
    end

    assign cand_q[k] = q;
    assign cand_address[k] = address;
    assign cand_u[k] = u;
    assign cand_v[k] = v;
  end

  // lane pipeline

  logic       pipe_clk;
  logic       pipe_enable;
  logic       stall;
  logic       hold_busy;

  logic                  feed_valid;
  context_t              feed_ctx;
  logic [3:0]            feed_u;
  logic [3:0]            feed_v;
  logic [11:0]           feed_q;
  logic                  feed_last;
  logic                  feed_final;
  logic [COUNT_BITS-1:0] feed_seeds;

  logic                  stage_valid [1:PIPE];
  context_t              stage_ctx [1:PIPE];
  logic [3:0]            stage_u [1:PIPE];
  logic [3:0]            stage_v [1:PIPE];
  logic                  stage_last [1:PIPE];
  logic                  stage_final [1:PIPE];
  logic [COUNT_BITS-1:0] stage_seeds [1:PIPE];
  logic [11:0]           stage_q [1:SHARE_STAGE];
  logic                  acc_fresh;
  logic                  pass_end;
  logic                  any_stage;

  assign advance = !stall;
  assign pass_end = stage_valid[PIPE] && stage_last[PIPE] && advance;

  always_comb begin
    any_stage = feed_valid;
    for (int s = 1; s <= PIPE; s++) begin
      any_stage = any_stage || stage_valid[s];
    end
  end

  assign pipe_enable = advance && (lane_pop || any_stage);

  clu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  // feed one pad per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      for (int s = 1; s <= PIPE; s++) begin
        stage_valid[s] <= 1'b0;
      end
      acc_fresh <= 1'b1;
    end else if (advance) begin
      feed_valid <= lane_pop;
      stage_valid[1] <= feed_valid;
      for (int s = 2; s <= PIPE; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      if (stage_valid[PIPE]) begin
        acc_fresh <= stage_last[PIPE];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    feed_ctx <= head.ctx;
    feed_u <= head.u;
    feed_v <= head.v;
    feed_q <= head.data;
    feed_last <= head.last;
    feed_final <= head_final;
    feed_seeds <= (finalize && finalize_ctx == head.ctx) ? chosen_seeds : ctx_seeds[head.ctx];

    stage_ctx[1] <= feed_ctx;
    stage_u[1] <= feed_u;
    stage_v[1] <= feed_v;
    stage_last[1] <= feed_last;
    stage_final[1] <= feed_final;
    stage_seeds[1] <= feed_seeds;
    stage_q[1] <= feed_q;
    for (int s = 2; s <= PIPE; s++) begin
      stage_ctx[s] <= stage_ctx[s-1];
      stage_u[s] <= stage_u[s-1];
      stage_v[s] <= stage_v[s-1];
      stage_last[s] <= stage_last[s-1];
      stage_final[s] <= stage_final[s-1];
      stage_seeds[s] <= stage_seeds[s-1];
    end
    for (int s = 2; s <= SHARE_STAGE; s++) begin
      stage_q[s] <= stage_q[s-1];
    end
  end

  // sum the weights and take the reciprocal
  logic [7:0]                 lane_weight [LANES];
  logic [WEIGHT_SUM_BITS-1:0] weight_sum;
  logic [15:0]                reciprocal;

  always_comb begin
    weight_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      weight_sum = weight_sum + WEIGHT_SUM_BITS'(lane_weight[k]);
    end
  end

  clu_reciprocal u_reciprocal (
    .clk(pipe_clk),
    .divisor(weight_sum),
    .quotient(reciprocal)
  );

  // lanes and their pass sums

  logic [LANES-1:0] hold_valid;
  context_t         hold_ctx;
  logic             hold_final;
  logic [23:0]      lane_hold_q [LANES];
  logic [23:0]      lane_hold_x [LANES];
  logic [23:0]      lane_hold_y [LANES];

  // the divider's seed, which the lanes take after a pass
  logic [5:0]       div_sx;
  logic [5:0]       div_sy;

  logic                 seed_we;
  context_t             seed_write_ctx;
  logic [LANES-1:0]     seed_write_lane;

  for (genvar k = 0; k < LANES; k++) begin : u_seed_lane
    clu_seed_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .pipe_enable(pipe_enable),
      .seed_we(seed_we && seed_write_lane[k]),
      .seed_context(seed_write_ctx),
      .seed_x(div_sx),
      .seed_y(div_sy),
      .load_we(finalize),
      .load_context(finalize_ctx),
      .load_x({cand_u[k], 2'b00}),
      .load_y({cand_v[k], 2'b00}),
      .feed_context(feed_ctx),
      .feed_u(feed_u),
      .feed_v(feed_v),
      .feed_active(COUNT_BITS'(k) < feed_seeds),
      .weight(lane_weight[k]),
      .reciprocal(reciprocal),
      .share_charge(stage_q[SHARE_STAGE]),
      .share_single(stage_seeds[SHARE_STAGE] == COUNT_BITS'(1)),
      .acc_valid(stage_valid[PIPE]),
      .acc_first(acc_fresh),
      .acc_last(stage_last[PIPE]),
      .acc_u(stage_u[PIPE]),
      .acc_v(stage_v[PIPE]),
      .hold_q(lane_hold_q[k]),
      .hold_x(lane_hold_x[k]),
      .hold_y(lane_hold_y[k])
    );
  end

  // centroid divide

  logic [LANE_BITS-1:0] drain_lane;
  logic [LANES-1:0]     drain_mask;
  logic                 drain_fire;
  logic                 photon_credit;
  logic [2:0]           photon_count;
  logic [2:0]           final_in_flight;

  logic                 div_valid [0:DIV_STAGES-1];
  context_t             div_ctx [0:DIV_STAGES-1];
  logic [LANE_BITS-1:0] div_lane [0:DIV_STAGES-1];
  logic                 div_final [0:DIV_STAGES-1];
  logic                 div_closing [0:DIV_STAGES-1];
  logic [12:0]          div_charge;
  logic                 div_out_valid;
  logic                 div_out_final;

  // take one lane's sums per cycle, lowest lane first
  always_comb begin
    drain_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (hold_valid[k]) begin
        drain_lane = LANE_BITS'(k);
      end
    end
    drain_mask = '0;
    drain_mask[drain_lane] = 1'b1;
  end

  always_comb begin
    final_in_flight = 3'd0;
    for (int s = 0; s < DIV_STAGES; s++) begin
      final_in_flight = final_in_flight + {2'd0, div_valid[s] && div_final[s]};
    end
  end

  assign photon_credit = {1'b0, photon_count} + {1'b0, final_in_flight} < 4'(PHOTON_DEPTH);
  assign drain_fire = |hold_valid && (!hold_final || photon_credit);
  assign hold_busy = |(hold_valid & ~(drain_fire ? drain_mask : '0));
  assign stall = stage_valid[PIPE] && stage_last[PIPE] && hold_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      if (pass_end) begin
        for (int k = 0; k < LANES; k++) begin
          hold_valid[k] <= COUNT_BITS'(k) < stage_seeds[PIPE];
        end
      end else if (drain_fire) begin
        hold_valid <= hold_valid & ~drain_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      hold_ctx <= stage_ctx[PIPE];
      hold_final <= stage_final[PIPE];
    end
  end

  clu_centroid_div u_centroid_div (
    .clk(clk),
    .sum_q(lane_hold_q[drain_lane]),
    .sum_x(lane_hold_x[drain_lane]),
    .sum_y(lane_hold_y[drain_lane]),
    .seed_x(div_sx),
    .seed_y(div_sy),
    .charge(div_charge)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DIV_STAGES; s++) begin
        div_valid[s] <= 1'b0;
      end
    end else begin
      div_valid[0] <= drain_fire;
      for (int s = 1; s < DIV_STAGES; s++) begin
        div_valid[s] <= div_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    div_ctx[0] <= hold_ctx;
    div_lane[0] <= drain_lane;
    div_final[0] <= hold_final;
    div_closing[0] <= (hold_valid & ~drain_mask) == '0;
    for (int s = 1; s < DIV_STAGES; s++) begin
      div_ctx[s] <= div_ctx[s-1];
      div_lane[s] <= div_lane[s-1];
      div_final[s] <= div_final[s-1];
      div_closing[s] <= div_closing[s-1];
    end
  end

  assign div_out_valid = div_valid[DIV_STAGES-1];
  assign div_out_final = div_final[DIV_STAGES-1];

  // Move a seed after a pass, and load the chosen maxima in the cycle after a seed pass's last word. The two
  // writes go to different contexts, since a context's passes start only once its seeds are loaded.
  assign seed_we = div_out_valid && !div_out_final;
  assign seed_write_ctx = div_ctx[DIV_STAGES-1];

  always_comb begin
    seed_write_lane = '0;
    seed_write_lane[div_lane[DIV_STAGES-1]] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalize <= 1'b0;
    end else begin
      finalize <= probe_valid[3] && probe_last[3];
    end
  end

  always_ff @(posedge clk) begin
    finalize_ctx <= probe_ctx[3];
  end

  always_comb begin
    if (rst_n) begin
      assert (!(seed_we && finalize && seed_write_ctx == finalize_ctx));
      assert (queue_claim <= (QUEUE_BITS + 1)'(QUEUE_DEPTH) && seedq_claim <= (SEEDQ_BITS + 1)'(SEEDQ_DEPTH));
    end
  end

  // A context whose seeds are written in this cycle may feed its first pad, which reads them in the next.
  always_comb begin
    ready_now = '0;
    if (finalize) begin
      ready_now[finalize_ctx] = 1'b1;
    end
    if (div_out_valid && !div_out_final && div_closing[DIV_STAGES-1]) begin
      ready_now[div_ctx[DIV_STAGES-1]] = 1'b1;
    end
  end

  // context state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_busy <= '0;
      ctx_runnable <= '0;
      ctx_ready <= '0;
      ctx_split <= '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_pass[c] <= 2'd0;
        ctx_seeds[c] <= COUNT_BITS'(1);
      end
      seed_in_pass <= 1'b0;
      seed_ended <= 1'b0;
    end else begin
      if (allocate) begin
        ctx_busy[free_ctx] <= 1'b1;
        ctx_runnable[free_ctx] <= 1'b1;
        ctx_ready[free_ctx] <= ds_maxima <= 8'd1;
        ctx_split[free_ctx] <= ds_maxima > 8'd1;
        ctx_pass[free_ctx] <= (ds_maxima > 8'd1) ? 2'd0 : 2'd1;
        ctx_seeds[free_ctx] <= COUNT_BITS'(1);
      end

      if (job_start) begin
        ctx_runnable[job_next] <= 1'b0;
      end

      // Fetch the first pass as soon as the seed pass is read. Its pads wait at the queue head until
      // the seeds are chosen.
      if (seg_done && seg.last && job_seed) begin
        ctx_pass[job_ctx] <= 2'd1;
        ctx_runnable[job_ctx] <= 1'b1;
      end

      if (seed_pop) begin
        seed_in_pass <= !seed_head.last;
      end
      seed_ended <= seed_pop && seed_head.last;

      if (finalize) begin
        ctx_seeds[finalize_ctx] <= chosen_seeds;
        ctx_ready[finalize_ctx] <= 1'b1;
      end

      if (div_out_valid && !div_out_final && div_closing[DIV_STAGES-1]) begin
        ctx_ready[div_ctx[DIV_STAGES-1]] <= 1'b1;
      end

      // A pass's last pad clears its context's ready flag, also when it leaves in the cycle that sets it.
      if (lane_pop && head.last) begin
        if (head_final) begin
          ctx_busy[head.ctx] <= 1'b0;
        end else begin
          ctx_ready[head.ctx] <= 1'b0;
        end
      end

      if (pass_end && !stage_final[PIPE]) begin
        ctx_pass[stage_ctx[PIPE]] <= ctx_pass[stage_ctx[PIPE]] + 2'd1;
        ctx_runnable[stage_ctx[PIPE]] <= 1'b1;
      end
    end
  end

  // finishing clusters and photon words

  logic [6:0] finish_cmin [FINISH_DEPTH];
  logic [5:0] finish_rmin [FINISH_DEPTH];
  logic       finish_split [FINISH_DEPTH];
  logic [FINISH_BITS-1:0] finish_wr;
  logic [FINISH_BITS-1:0] finish_rd;
  logic [FINISH_BITS:0]   finish_count;
  logic       finish_push;
  logic       finish_pop;

  assign finish_full = finish_count == (FINISH_BITS + 1)'(FINISH_DEPTH);
  assign finish_push = lane_pop && head.last && head_final;
  assign finish_pop = div_out_valid && div_out_final && div_closing[DIV_STAGES-1];

  // keep the box corner of each finishing cluster, on the free clock (specification, Clock gates)
  for (genvar e = 0; e < FINISH_DEPTH; e++) begin : finish_entry
    logic       entry_write;
    logic [6:0] cmin;
    logic [5:0] rmin;
    logic       split;

    assign entry_write = finish_push && finish_wr == FINISH_BITS'(e);

    always_ff @(posedge clk) begin
      if (entry_write) begin
        cmin <= ctx_cmin[head.ctx];
        rmin <= ctx_rmin[head.ctx];
        split <= ctx_split[head.ctx];
      end
    end

    assign finish_cmin[e] = cmin;
    assign finish_rmin[e] = rmin;
    assign finish_split[e] = split;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_wr <= '0;
      finish_rd <= '0;
      finish_count <= '0;
    end else begin
      if (finish_push) begin
        finish_wr <= (finish_wr == FINISH_BITS'(FINISH_DEPTH - 1)) ? '0 : finish_wr + FINISH_BITS'(1);
      end
      if (finish_pop) begin
        finish_rd <= (finish_rd == FINISH_BITS'(FINISH_DEPTH - 1)) ? '0 : finish_rd + FINISH_BITS'(1);
      end
      finish_count <= finish_count + (FINISH_BITS + 1)'(finish_push) - (FINISH_BITS + 1)'(finish_pop);
    end
  end

  logic [8:0]  photon_x;
  logic [7:0]  photon_y;
  logic [15:0] photon_centroid;
  logic        photon_push;
  logic [15:0] photon_fifo_centroid [PHOTON_DEPTH];
  logic [12:0] photon_fifo_charge [PHOTON_DEPTH];
  logic [1:0]  photon_fifo_kind [PHOTON_DEPTH];
  logic [1:0]  photon_wr;
  logic [1:0]  photon_rd;
  logic        photon_pop;

  // place the seed on the segment in quarter pads
  assign photon_x = {finish_cmin[finish_rd], 2'b00} + {3'd0, div_sx};
  assign photon_y = {finish_rmin[finish_rd], 2'b00} + {2'd0, div_sy};
  assign photon_centroid = {photon_y, 8'd0} + {2'd0, photon_y, 6'd0} + {7'd0, photon_x};
  assign photon_push = div_out_valid && div_out_final;

  // store each photon word
  for (genvar e = 0; e < PHOTON_DEPTH; e++) begin : photon_entry
    logic        entry_write;
    logic        entry_clock;
    logic [15:0] centroid;
    logic [12:0] charge;
    logic [1:0]  kind;

    assign entry_write = photon_push && photon_wr == 2'(e);

    clu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      centroid <= photon_centroid;
      charge <= div_charge;
      kind <= finish_split[finish_rd] ? KIND_SPLIT : KIND_SINGLE;
    end

    assign photon_fifo_centroid[e] = centroid;
    assign photon_fifo_charge[e] = charge;
    assign photon_fifo_kind[e] = kind;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_wr <= 2'd0;
      photon_rd <= 2'd0;
      photon_count <= 3'd0;
    end else begin
      if (photon_push) begin
        photon_wr <= photon_wr + 2'd1;
      end
      if (photon_pop) begin
        photon_rd <= photon_rd + 2'd1;
      end
      photon_count <= photon_count + {2'd0, photon_push} - {2'd0, photon_pop};
    end
  end

  // record output

  logic ph_load;
  logic engine_empty;
  logic pass_record;
  logic record_write;
  logic record_clock;

  assign ph_load = !ph_valid || ph_ready;
  assign engine_empty = ctx_busy == '0 && finish_count == '0 && photon_count == 3'd0;
  assign photon_pop = ph_load && photon_count != 3'd0;

  // Let a token pass only after every earlier cluster has given its records. A minimum-ionizing
  // record waits only for the photons already queued.
  always_comb begin
    pass_record = 1'b0;
    ds_ready = 1'b0;
    case (ds_op)
      OP_CLUSTER: ds_ready = any_free;
      OP_MIP: pass_record = ph_load && photon_count == 3'd0;
      CQ_START, CQ_END, CQ_STATUS, CQ_BIST: pass_record = ph_load && engine_empty;
      default: ds_ready = 1'b1;
    endcase
    if (pass_record) begin
      ds_ready = 1'b1;
    end
    pass_record = pass_record && ds_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_valid <= 1'b0;
    end else if (ph_load) begin
      ph_valid <= photon_pop || pass_record;
    end
  end

  // load a photon or a passed record
  assign record_write = photon_pop || pass_record;

  clu_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_write),
    .scan_en(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (photon_pop) begin
      ph_type <= PH_PHOTON;
      ph_kind <= photon_fifo_kind[photon_rd];
      ph_centroid <= photon_fifo_centroid[photon_rd];
      ph_charge <= photon_fifo_charge[photon_rd];
      ph_trigger <= 7'd0;
    end else begin
      if (ds_op == OP_MIP) begin
        ph_type <= PH_PHOTON;
        ph_kind <= KIND_MIP;
        ph_centroid <= ds_centroid;
        ph_charge <= ds_charge;
      end else begin
        ph_type <= ds_op;
        ph_kind <= 2'd0;
        ph_centroid <= 16'd0;
        ph_charge <= 13'd0;
      end
      ph_trigger <= (ds_op == CQ_START) ? ds_trigger : 7'd0;
    end
  end

  assign eng_idle = flt_idle && engine_empty && !ph_valid;

endmodule
