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
  localparam int FINISH_DEPTH = 4;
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
    logic        seed;
    logic        last;
    logic [3:0]  u;
    logic [3:0]  v;
    logic [11:0] data;
  } entry_t;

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

  always_ff @(posedge clk) begin
    if (allocate) begin
      ctx_root[free_ctx] <= ds_root;
      ctx_tag[free_ctx] <= ds_tag;
      ctx_rmin[free_ctx] <= ds_rmin;
      ctx_cmin[free_ctx] <= ds_cmin;
      ctx_height[free_ctx] <= 4'(ds_rmax - ds_rmin);
      ctx_width[free_ctx] <= 4'(ds_cmax - ds_cmin);
      ctx_row[free_ctx] <= {ds_rmin[5:1], 4'd0} + {2'd0, ds_rmin[5:1], 2'd0};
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

  logic [QUEUE_BITS:0] queue_claim;
  logic          credit_ok;
  logic [3:0]    group_gnt;
  logic [3:0]    granted;
  logic          seg_done;
  logic          fetch_free;
  logic [CONTEXTS-1:0] eligible;
  logic          job_start;
  context_t      job_next;
  logic          seed_busy;
  context_t      seed_ctx;

  logic          row_end;
  logic [1:0]    next_k;
  logic [8:0]    next_row;
  segment_t      next_seg;
  segment_t      first_seg;

  // choose the next job in round-robin order
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = ctx_busy[c] && ctx_runnable[c]
                    && !(ctx_split[c] && ctx_pass[c] == 2'd0 && seed_busy);
    end
    job_next = job_pointer;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (eligible[context_t'(job_pointer + context_t'(i))]) begin
        job_next = context_t'(job_pointer + context_t'(i));
      end
    end
  end

  // reserve queue room for every bank that is read
  assign credit_ok = queue_claim <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 5);
  assign group_gnt = seg.parity ? efr_gnt[7:4] : efr_gnt[3:0];
  assign granted = (fetch_run && credit_ok) ? (seg.pending & group_gnt) : 4'd0;
  assign seg_done = fetch_run && credit_ok && (seg.pending & ~group_gnt) == 4'd0;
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
      seg <= '0;
    end else begin
      if (job_start) begin
        fetch_run <= 1'b1;
        job_pointer <= job_next + context_t'(1);
        seg <= first_seg;
      end else if (fetch_free) begin
        fetch_run <= 1'b0;
        seg.pending <= 4'd0;
      end else if (seg_done) begin
        seg <= next_seg;
      end else begin
        seg.pending <= seg.pending & ~granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_ctx <= job_next;
      job_seed <= ctx_split[job_next] && ctx_pass[job_next] == 2'd0;
      job_c0 <= ctx_cmin[job_next][1:0];
      job_column <= ctx_cmin[job_next][6:2];
      job_row <= ctx_row[job_next];
      job_height <= ctx_height[job_next];
      job_width <= ctx_width[job_next];
      job_k <= 2'd0;
    end else if (seg_done) begin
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
      return_data[m] = read_seed[3] ? {4'd0, word[FW_MAXIMA_LSB +: 8]} : word[FW_CHARGE_LSB +: 12];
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
    store_claim <= read_claim[3];
  end

  // pad queue

  entry_t              queue_mem [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_wr;
  logic [QUEUE_BITS-1:0] queue_rd;
  logic [QUEUE_BITS:0]   queue_count;

  logic [2:0] store_count;
  logic       store_marker;
  logic [2:0] store_writes;
  logic [1:0] store_rank [4];
  entry_t     bank_entry [4];
  logic [2:0] release_count;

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
      bank_entry[b] = '{ctx: store_ctx, seed: store_seed, last: store_last, u: 4'd0, v: store_v,
                        data: 12'd0};
      for (int m = 0; m < 4; m++) begin
        if (store_member[m] && 2'(queue_wr + QUEUE_BITS'(store_rank[m])) == 2'(b)) begin
          bank_entry[b].u = store_u[m];
          bank_entry[b].data = store_data[m];
          bank_entry[b].last = store_last && {1'b0, store_rank[m]} == store_count - 3'd1;
        end
      end
    end
  end

  assign release_count = store_claim - store_writes;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (store_valid && {1'b0, QUEUE_BITS'(QUEUE_BITS'(e) - queue_wr)} < (QUEUE_BITS + 1)'(store_writes)) begin
        queue_mem[e] <= bank_entry[e % 4];
      end
    end
  end

  entry_t head;
  logic   head_valid;
  logic   head_final;
  logic   seed_pop;
  logic   lane_pop;
  logic   pop;
  logic   advance;
  logic   finish_full;

  assign head = queue_mem[queue_rd];
  assign head_valid = queue_count != '0;
  assign head_final = !ctx_split[head.ctx] || ctx_pass[head.ctx] == 2'd3;

  // seed pass words go to the maxima port, the others to the lanes
  assign mx_req = head_valid && head.seed && head.data != 12'd0;
  assign mx_addr = head.data[7:0];
  assign seed_pop = head_valid && head.seed && (head.data == 12'd0 || mx_gnt);
  assign lane_pop = head_valid && !head.seed && advance && ctx_ready[head.ctx]
                    && !(head.last && head_final && finish_full);
  assign pop = seed_pop || lane_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      queue_claim <= '0;
    end else begin
      if (store_valid) begin
        queue_wr <= queue_wr + QUEUE_BITS'(store_writes);
      end
      if (pop) begin
        queue_rd <= queue_rd + QUEUE_BITS'(1);
      end
      queue_count <= queue_count + (store_valid ? (QUEUE_BITS + 1)'(store_writes) : '0)
                     - (QUEUE_BITS + 1)'(pop);
      queue_claim <= queue_claim + (QUEUE_BITS + 1)'(grant_count)
                     + (QUEUE_BITS + 1)'(seg_done && seg.last)
                     - (store_valid ? (QUEUE_BITS + 1)'(release_count) : '0)
                     - (QUEUE_BITS + 1)'(pop);
    end
  end

  // seed selection

  logic       probe_valid [1:3];
  logic       probe_read [1:3];
  logic       probe_last [1:3];
  logic [3:0] probe_u [1:3];
  logic [3:0] probe_v [1:3];

  logic [LANES-1:0] cand_valid;
  logic [11:0]      cand_q [LANES];
  logic [11:0]      cand_address [LANES];
  logic [3:0]       cand_u [LANES];
  logic [3:0]       cand_v [LANES];
  logic             cand_insert;
  logic [LANES-1:0] cand_beaten;
  logic [LANES-1:0] cand_take_new;
  logic             finalize_pending;
  logic             finalize;
  logic [COUNT_BITS-1:0] cand_count;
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
    probe_read[1] <= head.data != 12'd0;
    probe_last[1] <= head.last;
    probe_u[1] <= head.u;
    probe_v[1] <= head.v;
    for (int s = 2; s <= 3; s++) begin
      probe_read[s] <= probe_read[s-1];
      probe_last[s] <= probe_last[s-1];
      probe_u[s] <= probe_u[s-1];
      probe_v[s] <= probe_v[s-1];
    end
  end

  // keep the best maxima in beat order
  assign cand_insert = probe_valid[3] && probe_read[3] && mx_rvalid && mx_rdata[MX_LIVE_BIT];

  always_comb begin
    logic [11:0] new_q;
    logic [11:0] new_address;
    new_q = mx_rdata[MX_CHARGE_LSB +: 12];
    new_address = mx_rdata[MX_ADDRESS_LSB +: 12];
    for (int k = 0; k < LANES; k++) begin
      cand_beaten[k] = !cand_valid[k] || new_q > cand_q[k]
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else if (finalize) begin
      cand_valid <= '0;
    end else if (cand_insert) begin
      cand_valid <= {cand_valid[LANES-2:0], 1'b1} | cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_insert) begin
      for (int k = 0; k < LANES; k++) begin
        if (cand_take_new[k]) begin
          cand_q[k] <= mx_rdata[MX_CHARGE_LSB +: 12];
          cand_address[k] <= mx_rdata[MX_ADDRESS_LSB +: 12];
          cand_u[k] <= probe_u[3];
          cand_v[k] <= probe_v[3];
        end else if (cand_beaten[k]) begin
          cand_q[k] <= cand_q[k-1];
          cand_address[k] <= cand_address[k-1];
          cand_u[k] <= cand_u[k-1];
          cand_v[k] <= cand_v[k-1];
        end
      end
    end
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
    feed_seeds <= ctx_seeds[head.ctx];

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
  logic [7:0]  lane_weight [LANES];
  logic [9:0]  weight_sum;
  logic [15:0] reciprocal;

  always_comb begin
    weight_sum = 10'd0;
    for (int k = 0; k < LANES; k++) begin
      weight_sum = weight_sum + {2'd0, lane_weight[k]};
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

  logic                 seed_we;
  context_t             seed_write_ctx;
  logic [LANES-1:0]     seed_write_lane;
  logic [5:0]           seed_write_x [LANES];
  logic [5:0]           seed_write_y [LANES];

  for (genvar k = 0; k < LANES; k++) begin : u_seed_lane
    clu_seed_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .pipe_enable(pipe_enable),
      .seed_we(seed_we && seed_write_lane[k]),
      .seed_context(seed_write_ctx),
      .seed_x(seed_write_x[k]),
      .seed_y(seed_write_y[k]),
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
  logic [5:0]           div_sx;
  logic [5:0]           div_sy;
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

  // move the seeds, or load the chosen maxima at the end of a seed pass
  assign finalize = finalize_pending && !(div_out_valid && !div_out_final);

  always_comb begin
    seed_we = 1'b0;
    seed_write_ctx = div_ctx[DIV_STAGES-1];
    seed_write_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      seed_write_x[k] = div_sx;
      seed_write_y[k] = div_sy;
    end
    if (div_out_valid && !div_out_final) begin
      seed_we = 1'b1;
      seed_write_lane[div_lane[DIV_STAGES-1]] = 1'b1;
    end else if (finalize) begin
      seed_we = 1'b1;
      seed_write_ctx = seed_ctx;
      seed_write_lane = '1;
      for (int k = 0; k < LANES; k++) begin
        seed_write_x[k] = {cand_u[k], 2'b00};
        seed_write_y[k] = {cand_v[k], 2'b00};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalize_pending <= 1'b0;
    end else if (probe_valid[3] && probe_last[3]) begin
      finalize_pending <= 1'b1;
    end else if (finalize) begin
      finalize_pending <= 1'b0;
    end
  end

  // context state

  logic [COUNT_BITS-1:0] chosen_seeds;

  assign chosen_seeds = (cand_count == '0) ? COUNT_BITS'(1) : cand_count;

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
      seed_busy <= 1'b0;
      seed_ctx <= '0;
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
        if (ctx_split[job_next] && ctx_pass[job_next] == 2'd0) begin
          seed_busy <= 1'b1;
          seed_ctx <= job_next;
        end
      end

      // Fetch the first pass as soon as the seed pass is read. Its pads wait at the queue head until
      // the seeds are chosen.
      if (seg_done && seg.last && job_seed) begin
        ctx_pass[job_ctx] <= 2'd1;
        ctx_runnable[job_ctx] <= 1'b1;
      end

      if (finalize) begin
        seed_busy <= 1'b0;
        ctx_seeds[seed_ctx] <= chosen_seeds;
        ctx_ready[seed_ctx] <= 1'b1;
      end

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

      if (div_out_valid && !div_out_final && div_closing[DIV_STAGES-1]) begin
        ctx_ready[div_ctx[DIV_STAGES-1]] <= 1'b1;
      end
    end
  end

  // finishing clusters and photon words

  logic [6:0] finish_cmin [FINISH_DEPTH];
  logic [5:0] finish_rmin [FINISH_DEPTH];
  logic       finish_split [FINISH_DEPTH];
  logic [1:0] finish_wr;
  logic [1:0] finish_rd;
  logic [2:0] finish_count;
  logic       finish_push;
  logic       finish_pop;

  assign finish_full = finish_count == 3'(FINISH_DEPTH);
  assign finish_push = lane_pop && head.last && head_final;
  assign finish_pop = div_out_valid && div_out_final && div_closing[DIV_STAGES-1];

  always_ff @(posedge clk) begin
    if (finish_push) begin
      finish_cmin[finish_wr] <= ctx_cmin[head.ctx];
      finish_rmin[finish_wr] <= ctx_rmin[head.ctx];
      finish_split[finish_wr] <= ctx_split[head.ctx];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_wr <= 2'd0;
      finish_rd <= 2'd0;
      finish_count <= 3'd0;
    end else begin
      if (finish_push) begin
        finish_wr <= finish_wr + 2'd1;
      end
      if (finish_pop) begin
        finish_rd <= finish_rd + 2'd1;
      end
      finish_count <= finish_count + {2'd0, finish_push} - {2'd0, finish_pop};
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

  always_ff @(posedge clk) begin
    if (photon_push) begin
      photon_fifo_centroid[photon_wr] <= photon_centroid;
      photon_fifo_charge[photon_wr] <= div_charge;
      photon_fifo_kind[photon_wr] <= finish_split[finish_rd] ? KIND_SPLIT : KIND_SINGLE;
    end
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

  assign ph_load = !ph_valid || ph_ready;
  assign engine_empty = ctx_busy == '0 && finish_count == 3'd0 && photon_count == 3'd0;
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

  always_ff @(posedge clk) begin
    if (photon_pop) begin
      ph_type <= PH_PHOTON;
      ph_kind <= photon_fifo_kind[photon_rd];
      ph_centroid <= photon_fifo_centroid[photon_rd];
      ph_charge <= photon_fifo_charge[photon_rd];
      ph_trigger <= 7'd0;
    end else if (pass_record) begin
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
