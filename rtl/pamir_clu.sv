// Pamir-CLU chip top
module pamir_clu (
  input  logic [23:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_eoe,
  input  logic        clk_fe,
  input  logic        trigger,
  input  logic        rst_n,
  output logic        busy,
  output logic [15:0] daq_data,
  output logic        daq_valid,
  output logic        daq_last,
  input  logic        daq_ready,
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  output logic [5:0]  status
);

  // pad nets
  logic [23:0] fe_data_p2c;
  logic        fe_valid_p2c;
  logic        fe_eoe_p2c;
  logic        clk_fe_p2c;
  logic        trigger_p2c;
  logic        rst_n_p2c;
  logic        busy_c2p;
  logic [15:0] daq_data_c2p;
  logic        daq_valid_c2p;
  logic        daq_last_c2p;
  logic        daq_ready_p2c;
  logic        clk_core_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [3:0]  scan_in_p2c;
  logic [3:0]  scan_out_c2p;
  logic [5:0]  status_c2p;

  // north pads
  sg13g2_IOPadIn u_pad_fe_data_0 (.pad(fe_data[0]), .p2c(fe_data_p2c[0]));
  sg13g2_IOPadIn u_pad_fe_data_1 (.pad(fe_data[1]), .p2c(fe_data_p2c[1]));
  sg13g2_IOPadIn u_pad_fe_data_2 (.pad(fe_data[2]), .p2c(fe_data_p2c[2]));
  sg13g2_IOPadIn u_pad_fe_data_3 (.pad(fe_data[3]), .p2c(fe_data_p2c[3]));
  sg13g2_IOPadIn u_pad_fe_data_4 (.pad(fe_data[4]), .p2c(fe_data_p2c[4]));
  sg13g2_IOPadIn u_pad_fe_data_5 (.pad(fe_data[5]), .p2c(fe_data_p2c[5]));
  sg13g2_IOPadIn u_pad_fe_data_6 (.pad(fe_data[6]), .p2c(fe_data_p2c[6]));
  sg13g2_IOPadIn u_pad_fe_data_7 (.pad(fe_data[7]), .p2c(fe_data_p2c[7]));
  sg13g2_IOPadIn u_pad_fe_data_8 (.pad(fe_data[8]), .p2c(fe_data_p2c[8]));
  sg13g2_IOPadIn u_pad_fe_data_9 (.pad(fe_data[9]), .p2c(fe_data_p2c[9]));
  sg13g2_IOPadIn u_pad_fe_data_10 (.pad(fe_data[10]), .p2c(fe_data_p2c[10]));
  sg13g2_IOPadIn u_pad_fe_data_11 (.pad(fe_data[11]), .p2c(fe_data_p2c[11]));
  sg13g2_IOPadIn u_pad_fe_data_12 (.pad(fe_data[12]), .p2c(fe_data_p2c[12]));
  sg13g2_IOPadIn u_pad_fe_data_13 (.pad(fe_data[13]), .p2c(fe_data_p2c[13]));
  sg13g2_IOPadIn u_pad_fe_data_14 (.pad(fe_data[14]), .p2c(fe_data_p2c[14]));
  sg13g2_IOPadIn u_pad_fe_data_15 (.pad(fe_data[15]), .p2c(fe_data_p2c[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  // west pads
  sg13g2_IOPadIn u_pad_fe_data_16 (.pad(fe_data[16]), .p2c(fe_data_p2c[16]));
  sg13g2_IOPadIn u_pad_fe_data_17 (.pad(fe_data[17]), .p2c(fe_data_p2c[17]));
  sg13g2_IOPadIn u_pad_fe_data_18 (.pad(fe_data[18]), .p2c(fe_data_p2c[18]));
  sg13g2_IOPadIn u_pad_fe_data_19 (.pad(fe_data[19]), .p2c(fe_data_p2c[19]));
  sg13g2_IOPadIn u_pad_fe_data_20 (.pad(fe_data[20]), .p2c(fe_data_p2c[20]));
  sg13g2_IOPadIn u_pad_fe_data_21 (.pad(fe_data[21]), .p2c(fe_data_p2c[21]));
  sg13g2_IOPadIn u_pad_fe_data_22 (.pad(fe_data[22]), .p2c(fe_data_p2c[22]));
  sg13g2_IOPadIn u_pad_fe_data_23 (.pad(fe_data[23]), .p2c(fe_data_p2c[23]));
  sg13g2_IOPadIn u_pad_fe_valid (.pad(fe_valid), .p2c(fe_valid_p2c));
  sg13g2_IOPadIn u_pad_fe_eoe (.pad(fe_eoe), .p2c(fe_eoe_p2c));
  sg13g2_IOPadIn u_pad_clk_fe (.pad(clk_fe), .p2c(clk_fe_p2c));
  sg13g2_IOPadIn u_pad_trigger (.pad(trigger), .p2c(trigger_p2c));
  sg13g2_IOPadOut16mA u_pad_busy (.c2p(busy_c2p), .pad(busy));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // south pads
  sg13g2_IOPadOut16mA u_pad_daq_data_0 (.c2p(daq_data_c2p[0]), .pad(daq_data[0]));
  sg13g2_IOPadOut16mA u_pad_daq_data_1 (.c2p(daq_data_c2p[1]), .pad(daq_data[1]));
  sg13g2_IOPadOut16mA u_pad_daq_data_2 (.c2p(daq_data_c2p[2]), .pad(daq_data[2]));
  sg13g2_IOPadOut16mA u_pad_daq_data_3 (.c2p(daq_data_c2p[3]), .pad(daq_data[3]));
  sg13g2_IOPadOut16mA u_pad_daq_data_4 (.c2p(daq_data_c2p[4]), .pad(daq_data[4]));
  sg13g2_IOPadOut16mA u_pad_daq_data_5 (.c2p(daq_data_c2p[5]), .pad(daq_data[5]));
  sg13g2_IOPadOut16mA u_pad_daq_data_6 (.c2p(daq_data_c2p[6]), .pad(daq_data[6]));
  sg13g2_IOPadOut16mA u_pad_daq_data_7 (.c2p(daq_data_c2p[7]), .pad(daq_data[7]));
  sg13g2_IOPadOut16mA u_pad_daq_data_8 (.c2p(daq_data_c2p[8]), .pad(daq_data[8]));
  sg13g2_IOPadOut16mA u_pad_daq_data_9 (.c2p(daq_data_c2p[9]), .pad(daq_data[9]));
  sg13g2_IOPadOut16mA u_pad_daq_data_10 (.c2p(daq_data_c2p[10]), .pad(daq_data[10]));
  sg13g2_IOPadOut16mA u_pad_daq_data_11 (.c2p(daq_data_c2p[11]), .pad(daq_data[11]));
  sg13g2_IOPadOut16mA u_pad_daq_data_12 (.c2p(daq_data_c2p[12]), .pad(daq_data[12]));
  sg13g2_IOPadOut16mA u_pad_daq_data_13 (.c2p(daq_data_c2p[13]), .pad(daq_data[13]));
  sg13g2_IOPadOut16mA u_pad_daq_data_14 (.c2p(daq_data_c2p[14]), .pad(daq_data[14]));
  sg13g2_IOPadOut16mA u_pad_daq_data_15 (.c2p(daq_data_c2p[15]), .pad(daq_data[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // east pads
  sg13g2_IOPadOut16mA u_pad_daq_valid (.c2p(daq_valid_c2p), .pad(daq_valid));
  sg13g2_IOPadOut16mA u_pad_daq_last (.c2p(daq_last_c2p), .pad(daq_last));
  sg13g2_IOPadIn u_pad_daq_ready (.pad(daq_ready), .p2c(daq_ready_p2c));
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_p2c[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_p2c[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.c2p(scan_out_c2p[0]), .pad(scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.c2p(scan_out_c2p[1]), .pad(scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.c2p(scan_out_c2p[2]), .pad(scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.c2p(scan_out_c2p[3]), .pad(scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_status_0 (.c2p(status_c2p[0]), .pad(status[0]));
  sg13g2_IOPadOut16mA u_pad_status_1 (.c2p(status_c2p[1]), .pad(status[1]));
  sg13g2_IOPadOut16mA u_pad_status_2 (.c2p(status_c2p[2]), .pad(status[2]));
  sg13g2_IOPadOut16mA u_pad_status_3 (.c2p(status_c2p[3]), .pad(status[3]));
  sg13g2_IOPadOut16mA u_pad_status_4 (.c2p(status_c2p[4]), .pad(status[4]));
  sg13g2_IOPadOut16mA u_pad_status_5 (.c2p(status_c2p[5]), .pad(status[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // The flow stitches the scan chains later and replaces this path.
  assign scan_out_c2p = scan_in_p2c & {4{test_mode_p2c}};

  // resets
  logic rst_core_n;
  logic rst_fe_n;

  clu_reset_sync u_reset_sync_core (
    .clk(clk_core_p2c),
    .rst_n(rst_n_p2c),
    .rst_sync_n(rst_core_n)
  );

  clu_reset_sync u_reset_sync_fe (
    .clk(clk_fe_p2c),
    .rst_n(rst_n_p2c),
    .rst_sync_n(rst_fe_n)
  );

  // front-end port
  logic        hit_wr_en;
  logic [31:0] hit_wr_data;
  logic        hit_wr_ready;
  logic [9:0]  hit_wr_free;
  logic        hit_wr_open;
  logic        frame_ready;
  logic        bist_end_toggle;
  logic        err_dropped;

  clu_fe_port u_fe_port (
    .clk(clk_fe_p2c),
    .rst_n(rst_fe_n),
    .fe_data(fe_data_p2c),
    .fe_valid(fe_valid_p2c),
    .fe_eoe(fe_eoe_p2c),
    .trigger(trigger_p2c),
    .busy(busy_c2p),
    .hit_wr_en(hit_wr_en),
    .hit_wr_data(hit_wr_data),
    .hit_wr_ready(hit_wr_ready),
    .hit_wr_free(hit_wr_free),
    .hit_wr_open(hit_wr_open),
    .frame_ready(frame_ready),
    .bist_end_toggle(bist_end_toggle),
    .err_dropped(err_dropped)
  );

  // hit FIFO
  logic        hit_valid;
  logic [31:0] hit_word;
  logic        hit_ready;
  logic        hit_empty;
  logic        hit_rd_open;
  logic        fifo_restart;
  logic        hit_a_bist_en;
  logic        hit_a_bist_men;
  logic [8:0]  hit_a_bist_addr;
  logic [31:0] hit_a_bist_din;
  logic        hit_b_bist_en;
  logic        hit_b_bist_men;
  logic [8:0]  hit_b_bist_addr;
  logic [31:0] hit_b_dout_q;
  logic        fetch_wait;
  logic        hit_yield;
  logic        hit_yield_q;

  // In every other cycle in which a segment of the split engine waits for a frame bank, the labeler takes no
  // hit word, so that the engine's reads find the banks free while the labeler works through a backlog.
  assign hit_yield = fetch_wait && !hit_yield_q;

  always_ff @(posedge clk_core_p2c or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hit_yield_q <= 1'b0;
    end else begin
      hit_yield_q <= hit_yield;
    end
  end

  clu_async_fifo #(
    .WORDS(512),
    .BITS(32),
    .WRITE_LEADS(1'b0),
    .SLOTS_GATED(1'b1)
  ) u_hit_fifo (
    .scan_en(scan_en_p2c),
    .restart(fifo_restart),
    .wr_clk(clk_fe_p2c),
    .wr_rst_n(rst_fe_n),
    .wr_en(hit_wr_en),
    .wr_data(hit_wr_data),
    .wr_ready(hit_wr_ready),
    .wr_free(hit_wr_free),
    .wr_empty(),
    .wr_open(hit_wr_open),
    .rd_clk(clk_core_p2c),
    .rd_rst_n(rst_core_n),
    .rd_valid(hit_valid),
    .rd_data(hit_word),
    .rd_ready(hit_ready && !hit_yield),
    .rd_empty(hit_empty),
    .rd_open(hit_rd_open),
    .a_bist_clk(clk_core_p2c),
    .a_bist_en(hit_a_bist_en),
    .a_bist_men(hit_a_bist_men),
    .a_bist_wen(1'b1),
    .a_bist_ren(1'b0),
    .a_bist_addr(hit_a_bist_addr),
    .a_bist_din(hit_a_bist_din),
    .a_dout_q(),
    .b_bist_clk(clk_core_p2c),
    .b_bist_en(hit_b_bist_en),
    .b_bist_men(hit_b_bist_men),
    .b_bist_wen(1'b0),
    .b_bist_ren(1'b1),
    .b_bist_addr(hit_b_bist_addr),
    .b_bist_din('0),
    .b_dout_q(hit_b_dout_q)
  );

  // labeler
  logic         cfg_we;
  logic [7:0]   cfg_reg;
  logic [11:0]  cfg_data;
  logic [11:0]  cfg_threshold;
  logic [7:0]   cfg_size_limit;
  logic [11:0]  cfg_charge_limit;
  logic [11:0]  cfg_min_charge;
  logic         err_labels_set;
  logic         err_maxima_set;
  logic         lab_idle;
  logic         core_restart;
  logic [3:0]   cur_tag;
  logic [7:0]   lfr_req;
  logic [7:0]   lfr_we;
  logic [71:0]  lfr_addr;
  logic [255:0] lfr_wdata;
  logic [7:0]   lfr_rvalid;
  logic [255:0] fr_rdata;
  logic         cq_valid;
  logic         cq_ready;
  logic [2:0]   cq_type;
  logic [3:0]   cq_tag;
  logic [7:0]   cq_root;
  logic [63:0]  cq_data;
  logic         eng_idle;
  logic [3:0]   hold_tag;
  logic         eng_hold_any;
  logic [7:0]   eng_hold_root;
  logic [5:0]   eng_hold_row;
  logic [2047:0] root_map;
  logic         mx_req;
  logic [7:0]   mx_addr;
  logic         mx_gnt;
  logic         mx_rvalid;
  logic [31:0]  mx_rdata;
  logic         bist_st_en;
  logic         bist_st_men;
  logic         bist_st_wen;
  logic         bist_st_ren;
  logic [7:0]   bist_st_addr;
  logic [63:0]  bist_st_din;
  logic [63:0]  st_dout_q;
  logic         bist_mx_en;
  logic         bist_mx_men;
  logic         bist_mx_wen;
  logic         bist_mx_ren;
  logic [7:0]   bist_mx_addr;
  logic [31:0]  bist_mx_din;
  logic [31:0]  mx_dout_q;

  clu_labeler u_labeler (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .hit_valid(hit_valid && !hit_yield),
    .hit_word(hit_word),
    .hit_ready(hit_ready),
    .cfg_we(cfg_we),
    .cfg_reg(cfg_reg),
    .cfg_data(cfg_data),
    .cfg_threshold(cfg_threshold),
    .cfg_size_limit(cfg_size_limit),
    .cfg_charge_limit(cfg_charge_limit),
    .cfg_min_charge(cfg_min_charge),
    .err_labels_set(err_labels_set),
    .err_maxima_set(err_maxima_set),
    .lab_idle(lab_idle),
    .frame_ready(frame_ready),
    .core_restart(core_restart),
    .cur_tag(cur_tag),
    .lfr_req(lfr_req),
    .lfr_we(lfr_we),
    .lfr_addr(lfr_addr),
    .lfr_wdata(lfr_wdata),
    .lfr_rvalid(lfr_rvalid),
    .fr_rdata(fr_rdata),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_type(cq_type),
    .cq_tag(cq_tag),
    .cq_root(cq_root),
    .cq_data(cq_data),
    .flt_valid(ds_valid),
    .flt_op(ds_op),
    .flt_tag(ds_tag),
    .flt_root(ds_root),
    .flt_rmin(ds_rmin),
    .hold_tag(hold_tag),
    .eng_hold_any(eng_hold_any),
    .eng_hold_root(eng_hold_root),
    .eng_hold_row(eng_hold_row),
    .root_map(root_map),
    .mx_req(mx_req),
    .mx_addr(mx_addr),
    .mx_gnt(mx_gnt),
    .mx_rvalid(mx_rvalid),
    .mx_rdata(mx_rdata),
    .bist_st_en(bist_st_en),
    .bist_st_men(bist_st_men),
    .bist_st_wen(bist_st_wen),
    .bist_st_ren(bist_st_ren),
    .bist_st_addr(bist_st_addr),
    .bist_st_din(bist_st_din),
    .st_dout_q(st_dout_q),
    .bist_mx_en(bist_mx_en),
    .bist_mx_men(bist_mx_men),
    .bist_mx_wen(bist_mx_wen),
    .bist_mx_ren(bist_mx_ren),
    .bist_mx_addr(bist_mx_addr),
    .bist_mx_din(bist_mx_din),
    .mx_dout_q(mx_dout_q)
  );

  // frame
  logic [7:0]  efr_req;
  logic [71:0] efr_addr;
  logic [7:0]  efr_gnt;
  logic [7:0]  efr_rvalid;
  logic        frame_clear_req;
  logic        scrub_hold;
  logic        bist_fr_en;
  logic        bist_fr_men;
  logic        bist_fr_wen;
  logic        bist_fr_ren;
  logic [8:0]  bist_fr_addr;
  logic [31:0] bist_fr_din;

  clu_frame u_frame (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .lfr_req(lfr_req),
    .lfr_we(lfr_we),
    .lfr_addr(lfr_addr),
    .lfr_wdata(lfr_wdata),
    .lfr_rvalid(lfr_rvalid),
    .efr_req(efr_req),
    .efr_addr(efr_addr),
    .efr_gnt(efr_gnt),
    .efr_rvalid(efr_rvalid),
    .fr_rdata(fr_rdata),
    .cur_tag(cur_tag),
    .frame_clear_req(frame_clear_req),
    .scrub_hold(scrub_hold),
    .frame_ready(frame_ready),
    .bist_fr_en(bist_fr_en),
    .bist_fr_men(bist_fr_men),
    .bist_fr_wen(bist_fr_wen),
    .bist_fr_ren(bist_fr_ren),
    .bist_fr_addr(bist_fr_addr),
    .bist_fr_din(bist_fr_din)
  );

  // filter
  logic        ds_valid;
  logic        ds_ready;
  logic [2:0]  ds_op;
  logic [7:0]  ds_root;
  logic [3:0]  ds_tag;
  logic [5:0]  ds_rmin;
  logic [5:0]  ds_rmax;
  logic [6:0]  ds_cmin;
  logic [6:0]  ds_cmax;
  logic [7:0]  ds_maxima;
  logic [15:0] ds_centroid;
  logic [12:0] ds_charge;
  logic [6:0]  ds_trigger;
  logic        flt_idle;

  clu_filter u_filter (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_type(cq_type),
    .cq_tag(cq_tag),
    .cq_root(cq_root),
    .cq_data(cq_data),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_op(ds_op),
    .ds_root(ds_root),
    .ds_tag(ds_tag),
    .ds_rmin(ds_rmin),
    .ds_rmax(ds_rmax),
    .ds_cmin(ds_cmin),
    .ds_cmax(ds_cmax),
    .ds_maxima(ds_maxima),
    .ds_centroid(ds_centroid),
    .ds_charge(ds_charge),
    .ds_trigger(ds_trigger),
    .flt_idle(flt_idle)
  );

  // split engine
  logic        ph_valid;
  logic        ph_ready;
  logic [2:0]  ph_type;
  logic [1:0]  ph_kind;
  logic [15:0] ph_centroid;
  logic [12:0] ph_charge;
  logic [6:0]  ph_trigger;
  logic        err_lanes_set;

  clu_split u_split (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_op(ds_op),
    .ds_root(ds_root),
    .ds_tag(ds_tag),
    .ds_rmin(ds_rmin),
    .ds_rmax(ds_rmax),
    .ds_cmin(ds_cmin),
    .ds_cmax(ds_cmax),
    .ds_maxima(ds_maxima),
    .ds_centroid(ds_centroid),
    .ds_charge(ds_charge),
    .ds_trigger(ds_trigger),
    .flt_idle(flt_idle),
    .eng_idle(eng_idle),
    .fetch_wait(fetch_wait),
    .hold_tag(hold_tag),
    .hold_any(eng_hold_any),
    .hold_root(eng_hold_root),
    .hold_row(eng_hold_row),
    .err_lanes_set(err_lanes_set),
    .efr_req(efr_req),
    .efr_addr(efr_addr),
    .efr_gnt(efr_gnt),
    .efr_rvalid(efr_rvalid),
    .fr_rdata(fr_rdata),
    .root_map(root_map),
    .mx_req(mx_req),
    .mx_addr(mx_addr),
    .mx_gnt(mx_gnt),
    .mx_rvalid(mx_rvalid),
    .mx_rdata(mx_rdata),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .ph_type(ph_type),
    .ph_kind(ph_kind),
    .ph_centroid(ph_centroid),
    .ph_charge(ph_charge),
    .ph_trigger(ph_trigger)
  );

  // formatter
  logic [4:0]  status_bits;
  logic        err_lanes;
  logic        of_wr_en;
  logic [31:0] of_wr_data;
  logic        of_wr_ready;
  logic        of_wr_empty;
  logic        of_wr_open;
  logic        bist_start;
  logic        bist_status_req;
  logic        bist_status_written;
  logic        fmt_idle;

  clu_out_fmt u_out_fmt (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .ph_valid(ph_valid),
    .ph_ready(ph_ready),
    .ph_type(ph_type),
    .ph_kind(ph_kind),
    .ph_centroid(ph_centroid),
    .ph_charge(ph_charge),
    .ph_trigger(ph_trigger),
    .status_bits(status_bits),
    .err_lanes(err_lanes),
    .of_wr_en(of_wr_en),
    .of_wr_data(of_wr_data),
    .of_wr_ready(of_wr_ready),
    .of_wr_empty(of_wr_empty),
    .bist_start(bist_start),
    .bist_status_req(bist_status_req),
    .bist_status_written(bist_status_written),
    .fmt_idle(fmt_idle)
  );

  // output FIFO
  logic        daq_word_valid;
  logic [31:0] daq_word;
  logic        daq_word_ready;
  logic        out_a_bist_en;
  logic        out_a_bist_men;
  logic        out_a_bist_wen;
  logic        out_a_bist_ren;
  logic [8:0]  out_a_bist_addr;
  logic [31:0] out_a_bist_din;
  logic [31:0] out_a_dout_q;
  logic        out_b_bist_en;
  logic        out_b_bist_men;
  logic        out_b_bist_ren;
  logic [8:0]  out_b_bist_addr;
  logic [31:0] out_b_dout_q;

  clu_async_fifo #(
    .WORDS(512),
    .BITS(32),
    .WRITE_LEADS(1'b1),
    .WRITE_GATED(1'b1)
  ) u_out_fifo (
    .scan_en(scan_en_p2c),
    .restart(fifo_restart),
    .wr_clk(clk_core_p2c),
    .wr_rst_n(rst_core_n),
    .wr_en(of_wr_en),
    .wr_data(of_wr_data),
    .wr_ready(of_wr_ready),
    .wr_free(),
    .wr_empty(of_wr_empty),
    .wr_open(of_wr_open),
    .rd_clk(clk_fe_p2c),
    .rd_rst_n(rst_fe_n),
    .rd_valid(daq_word_valid),
    .rd_data(daq_word),
    .rd_ready(daq_word_ready),
    .rd_empty(),
    .rd_open(),
    .a_bist_clk(clk_core_p2c),
    .a_bist_en(out_a_bist_en),
    .a_bist_men(out_a_bist_men),
    .a_bist_wen(out_a_bist_wen),
    .a_bist_ren(out_a_bist_ren),
    .a_bist_addr(out_a_bist_addr),
    .a_bist_din(out_a_bist_din),
    .a_dout_q(out_a_dout_q),
    .b_bist_clk(clk_fe_p2c),
    .b_bist_en(out_b_bist_en),
    .b_bist_men(out_b_bist_men),
    .b_bist_wen(1'b0),
    .b_bist_ren(out_b_bist_ren),
    .b_bist_addr(out_b_bist_addr),
    .b_bist_din('0),
    .b_dout_q(out_b_dout_q)
  );

  // DAQ port
  clu_daq_port u_daq_port (
    .clk(clk_fe_p2c),
    .rst_n(rst_fe_n),
    .word_valid(daq_word_valid),
    .word_data(daq_word),
    .word_ready(daq_word_ready),
    .daq_data(daq_data_c2p),
    .daq_valid(daq_valid_c2p),
    .daq_last(daq_last_c2p),
    .daq_ready(daq_ready_p2c)
  );

  // configuration and status
  logic       bist_result_we;
  logic       bist_result_fail;
  logic       status_toggle;
  logic [4:0] status_data;
  logic       status_ack;
  logic [4:0] status_fe;

  clu_config u_config (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .cfg_we(cfg_we),
    .cfg_reg(cfg_reg),
    .cfg_data(cfg_data),
    .cfg_threshold(cfg_threshold),
    .cfg_size_limit(cfg_size_limit),
    .cfg_charge_limit(cfg_charge_limit),
    .cfg_min_charge(cfg_min_charge),
    .err_labels_set(err_labels_set),
    .err_maxima_set(err_maxima_set),
    .err_lanes_set(err_lanes_set),
    .bist_result_we(bist_result_we),
    .bist_result_fail(bist_result_fail),
    .err_dropped_fe(err_dropped),
    .lab_idle(lab_idle),
    .eng_idle(eng_idle),
    .fmt_idle(fmt_idle),
    .hit_empty(hit_empty),
    .status_bits(status_bits),
    .err_lanes(err_lanes),
    .status_toggle(status_toggle),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  clu_status_sync u_status_sync (
    .clk(clk_fe_p2c),
    .rst_n(rst_fe_n),
    .status_toggle(status_toggle),
    .status_data(status_data),
    .status_ack(status_ack),
    .status_q(status_fe)
  );

  assign status_c2p = {status_fe[4], err_dropped, status_fe[3:0]};

  // BIST
  logic reader_start_toggle;
  logic reader_done_toggle;
  logic reader_fail;

  clu_bist u_bist (
    .clk(clk_core_p2c),
    .rst_n(rst_core_n),
    .scan_en(scan_en_p2c),
    .start(bist_start),
    .bist_fr_en(bist_fr_en),
    .bist_fr_men(bist_fr_men),
    .bist_fr_wen(bist_fr_wen),
    .bist_fr_ren(bist_fr_ren),
    .bist_fr_addr(bist_fr_addr),
    .bist_fr_din(bist_fr_din),
    .fr_rdata(fr_rdata),
    .bist_st_en(bist_st_en),
    .bist_st_men(bist_st_men),
    .bist_st_wen(bist_st_wen),
    .bist_st_ren(bist_st_ren),
    .bist_st_addr(bist_st_addr),
    .bist_st_din(bist_st_din),
    .st_dout_q(st_dout_q),
    .bist_mx_en(bist_mx_en),
    .bist_mx_men(bist_mx_men),
    .bist_mx_wen(bist_mx_wen),
    .bist_mx_ren(bist_mx_ren),
    .bist_mx_addr(bist_mx_addr),
    .bist_mx_din(bist_mx_din),
    .mx_dout_q(mx_dout_q),
    .hit_a_bist_en(hit_a_bist_en),
    .hit_a_bist_men(hit_a_bist_men),
    .hit_a_bist_addr(hit_a_bist_addr),
    .hit_a_bist_din(hit_a_bist_din),
    .hit_b_bist_en(hit_b_bist_en),
    .hit_b_bist_men(hit_b_bist_men),
    .hit_b_bist_addr(hit_b_bist_addr),
    .hit_b_dout_q(hit_b_dout_q),
    .out_a_bist_en(out_a_bist_en),
    .out_a_bist_men(out_a_bist_men),
    .out_a_bist_wen(out_a_bist_wen),
    .out_a_bist_ren(out_a_bist_ren),
    .out_a_bist_addr(out_a_bist_addr),
    .out_a_bist_din(out_a_bist_din),
    .out_a_dout_q(out_a_dout_q),
    .out_b_bist_en(out_b_bist_en),
    .reader_start_toggle(reader_start_toggle),
    .reader_done_toggle(reader_done_toggle),
    .reader_fail(reader_fail),
    .fifo_restart(fifo_restart),
    .frame_clear_req(frame_clear_req),
    .frame_ready(frame_ready),
    .hit_fifo_open(hit_rd_open),
    .out_fifo_open(of_wr_open),
    .result_we(bist_result_we),
    .result_fail(bist_result_fail),
    .status_req(bist_status_req),
    .status_written(bist_status_written),
    .core_restart(core_restart),
    .bist_end_toggle(bist_end_toggle),
    .scrub_hold(scrub_hold)
  );

  clu_bist_reader u_bist_reader (
    .clk(clk_fe_p2c),
    .rst_n(rst_fe_n),
    .scan_en(scan_en_p2c),
    .start_toggle(reader_start_toggle),
    .b_bist_men(out_b_bist_men),
    .b_bist_ren(out_b_bist_ren),
    .b_bist_addr(out_b_bist_addr),
    .b_dout_q(out_b_dout_q),
    .done_toggle(reader_done_toggle),
    .fail(reader_fail)
  );

endmodule
