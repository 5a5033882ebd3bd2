// Lepus-LAP load-address predictor.
module lepus_lap #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axi_clk,
  input  wire         axi_rst_n,

  // RENAME AND BRANCHES
  input  wire [3:0]   alloc_valid,
  input  wire [191:0] alloc_pc,
  input  wire [27:0]  alloc_lqid,
  input  wire         br_valid,
  input  wire [5:0]   br_tag,
  input  wire [3:0]   br_target,
  input  wire         flush_valid,
  input  wire [5:0]   flush_tag,
  input  wire [6:0]   flush_lqid,
  input  wire [3:0]   flush_target,

  // LOAD/STORE UNIT
  output wire [1:0]   probe_req_valid,
  output wire [89:0]  probe_req_addr,
  output wire [13:0]  probe_req_lqid,
  input  wire [1:0]   probe_req_ready,
  input  wire [1:0]   probe_rsp_valid,
  input  wire [13:0]  probe_rsp_lqid,
  input  wire [127:0] probe_rsp_data,
  input  wire [3:0]   agu_valid,
  input  wire [179:0] agu_addr,
  input  wire [27:0]  agu_lqid,
  output wire [3:0]   fwd_hit,
  output wire [255:0] fwd_data,
  input  wire [3:0]   train_valid,
  input  wire [27:0]  train_lqid,
  input  wire [179:0] train_addr,
  input  wire [159:0] train_pc,

  // AXI4-LITE
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,
  input  wire         scan_en,
  input  wire         test_mode
);

  genvar k;
  genvar b;
  genvar p;

  // RESET SYNCHRONIZERS
  wire reset_n;
  wire axi_reset_n;

  lap_reset_sync u_reset_sync_core (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (reset_n)
  );

  lap_reset_sync u_reset_sync_axi (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .test_mode     (test_mode),
    .reset_n       (axi_reset_n)
  );

  assign scan_out = 16'h0000;

  // SETTINGS, WALK AND COUNTERS
  wire         axi_predict_enable;
  wire         axi_probe_enable;
  wire         axi_forward_enable;
  wire [2:0]   axi_lht_threshold;
  wire [2:0]   axi_apt_threshold;
  wire         invalidate_request;
  wire         invalidate_ack;
  wire         predict_enable;
  wire         probe_enable;
  wire         forward_enable;
  wire [2:0]   lht_threshold;
  wire [2:0]   apt_threshold;
  wire         walk_active;
  wire [7:0]   walk_row;
  wire         walk_clear;
  wire [287:0] counters;
  wire [3:0]   lookup_events;
  wire [3:0]   lane_drop_events;
  wire [7:0]   bank_drop_events;
  wire [1:0]   probe_events;
  wire [5:0]   probe_drop_events;
  wire [3:0]   hit_events;
  wire [3:0]   mismatch_events;
  wire [35:0]  train_drop_events;
  wire [7:0]   flush_kill_count;

  lap_control u_control (
    .clk                    (clk),
    .reset_n                (reset_n),
    .test_enable            (scan_en),
    .axi_predict_enable     (axi_predict_enable),
    .axi_probe_enable       (axi_probe_enable),
    .axi_forward_enable     (axi_forward_enable),
    .axi_lht_threshold      (axi_lht_threshold),
    .axi_apt_threshold      (axi_apt_threshold),
    .axi_invalidate_request (invalidate_request),
    .invalidate_ack         (invalidate_ack),
    .predict_enable         (predict_enable),
    .probe_enable           (probe_enable),
    .forward_enable         (forward_enable),
    .lht_threshold          (lht_threshold),
    .apt_threshold          (apt_threshold),
    .walk_active            (walk_active),
    .walk_row               (walk_row),
    .walk_clear             (walk_clear),
    .lookup_events          (lookup_events),
    .lane_drop_events       (lane_drop_events),
    .bank_drop_events       (bank_drop_events),
    .probe_events           (probe_events),
    .probe_drop_events      (probe_drop_events),
    .hit_events             (hit_events),
    .mismatch_events        (mismatch_events),
    .train_drop_events      (train_drop_events),
    .flush_kill_count       (flush_kill_count),
    .counters               (counters)
  );

  lap_csr #(
    .LANES (LANES)
  ) u_csr (
    .axi_clk            (axi_clk),
    .reset_n            (axi_reset_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .predict_enable     (axi_predict_enable),
    .probe_enable       (axi_probe_enable),
    .forward_enable     (axi_forward_enable),
    .lht_threshold      (axi_lht_threshold),
    .apt_threshold      (axi_apt_threshold),
    .invalidate_request (invalidate_request),
    .invalidate_ack     (invalidate_ack),
    .counters           (counters)
  );

  // PATH HISTORY AND FLUSH
  wire [15:0] path_fold;
  wire        flush_window;
  wire        kill_valid;
  wire [6:0]  kill_first;
  wire [6:0]  kill_tail;

  lap_path_history u_path (
    .clk          (clk),
    .test_enable  (scan_en),
    .reset_n      (reset_n),
    .br_valid     (br_valid),
    .br_tag       (br_tag),
    .br_target    (br_target),
    .flush_valid  (flush_valid),
    .flush_tag    (flush_tag),
    .flush_lqid   (flush_lqid),
    .flush_target (flush_target),
    .alloc_valid  (alloc_valid),
    .alloc_lqid   (alloc_lqid),
    .path_fold    (path_fold),
    .flush_window (flush_window),
    .kill_valid   (kill_valid),
    .kill_first   (kill_first),
    .kill_tail    (kill_tail)
  );

  // PORT CONTEXTS
  wire [159:0] port_pc;
  wire [63:0]  port_context;

  generate
    for (p = 0; p < 4; p = p + 1) begin : port
      assign port_pc[40*p +: 40] = alloc_pc[48*p+2 +: 40];

      lap_hash_context u_context (
        .path_fold    (path_fold),
        .pc_high      (alloc_pc[48*p+42 +: 6]),
        .pc_low       (alloc_pc[48*p +: 2]),
        .load_context (port_context[16*p +: 16])
      );
    end
  endgenerate

  // LANE SELECTION
  wire [LANES-1:0]    picked_valid;
  wire [2*LANES-1:0]  picked_port;
  wire [40*LANES-1:0] picked_pc;
  wire [16*LANES-1:0] picked_context;
  wire [7*LANES-1:0]  picked_lqid;
  wire [3:0]          port_picked;

  generate
    if (LANES == 4) begin : direct
      assign picked_valid = alloc_valid;
      assign picked_port = 8'b11_10_01_00;
      assign picked_pc = port_pc;
      assign picked_context = port_context;
      assign picked_lqid = alloc_lqid;
      assign port_picked = alloc_valid;
    end else begin : rotating
      lap_lane_select #(
        .LANES (LANES)
      ) u_lane_select (
        .clk           (clk),
        .reset_n       (reset_n),
        .alloc_valid   (alloc_valid),
        .alloc_pc      (port_pc),
        .alloc_context (port_context),
        .alloc_lqid    (alloc_lqid),
        .lane_valid    (picked_valid),
        .lane_port     (picked_port),
        .lane_pc       (picked_pc),
        .lane_context  (picked_context),
        .lane_lqid     (picked_lqid),
        .port_picked   (port_picked)
      );
    end
  endgenerate

  // LANE ADMISSION AND ALLOCATION COUNTS
  wire             lane_open = predict_enable & !walk_active & !flush_window;
  wire [LANES-1:0] lane_alloc = picked_valid & {LANES{lane_open}};
  wire [3:0]       port_lane = port_picked & {4{lane_open}};
  wire [3:0]       port_dropped = alloc_valid & ~port_lane & {4{predict_enable}};

  assign lookup_events = port_lane;
  assign lane_drop_events = port_dropped;

  // LANES
  wire [8*LANES-1:0]  lane_lht_request;
  wire [8*LANES-1:0]  lane_lht_row;
  wire [LANES-1:0]    lane_lht_grant;
  wire [LANES-1:0]    lane_lht_drop;
  wire [16*LANES-1:0] lane_apt_request;
  wire [8*LANES-1:0]  lane_apt_row;
  wire [LANES-1:0]    lane_apt_grant;
  wire [LANES-1:0]    lane_apt_drop;
  wire [LANES-1:0]    record_write;
  wire [7*LANES-1:0]  record_lqid;
  wire [4*LANES-1:0]  record_apt_bank;
  wire [8*LANES-1:0]  record_apt_row;
  wire [LANES-1:0]    candidate;
  wire [LANES-1:0]    candidate_kill;
  wire [45*LANES-1:0] candidate_address;
  wire [7*LANES-1:0]  candidate_lqid;
  wire [2*LANES-1:0]  candidate_port;
  wire [511:0]        lht_read_data;
  wire [1023:0]       apt_read_data;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : lane
      lap_lane u_lane (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_enable       (scan_en),
        .walk_active       (walk_active),
        .walk_clear        (walk_clear),
        .lht_threshold     (lht_threshold),
        .apt_threshold     (apt_threshold),
        .probe_enable      (probe_enable),
        .kill_valid        (kill_valid),
        .kill_first        (kill_first),
        .kill_tail         (kill_tail),
        .alloc_valid       (lane_alloc[k]),
        .alloc_port        (picked_port[2*k +: 2]),
        .alloc_pc          (picked_pc[40*k +: 40]),
        .alloc_context     (picked_context[16*k +: 16]),
        .alloc_lqid        (picked_lqid[7*k +: 7]),
        .lht_request       (lane_lht_request[8*k +: 8]),
        .lht_row           (lane_lht_row[8*k +: 8]),
        .lht_grant         (lane_lht_grant[k]),
        .lht_read_data     (lht_read_data),
        .lht_drop          (lane_lht_drop[k]),
        .record_write      (record_write[k]),
        .record_lqid       (record_lqid[7*k +: 7]),
        .record_apt_bank   (record_apt_bank[4*k +: 4]),
        .record_apt_row    (record_apt_row[8*k +: 8]),
        .apt_request       (lane_apt_request[16*k +: 16]),
        .apt_row           (lane_apt_row[8*k +: 8]),
        .apt_grant         (lane_apt_grant[k]),
        .apt_read_data     (apt_read_data),
        .apt_drop          (lane_apt_drop[k]),
        .candidate         (candidate[k]),
        .candidate_kill    (candidate_kill[k]),
        .candidate_address (candidate_address[45*k +: 45]),
        .candidate_lqid    (candidate_lqid[7*k +: 7]),
        .candidate_port    (candidate_port[2*k +: 2])
      );
    end
  endgenerate

  // BANK DROP EVENTS
  generate
    for (k = 0; k < 4; k = k + 1) begin : bank_drop
      if (k < LANES) begin : present
        assign bank_drop_events[k] = lane_lht_drop[k];
        assign bank_drop_events[4+k] = lane_apt_drop[k];
      end else begin : absent
        assign bank_drop_events[k] = 1'b0;
        assign bank_drop_events[4+k] = 1'b0;
      end
    end
  endgenerate

  // TRAINING
  wire [511:0] record_select;
  wire [3:0]   record_read_valid;
  wire [63:0]  record_read_context;
  wire [3:0]   record_read_apt_valid;
  wire [15:0]  record_read_apt_bank;
  wire [31:0]  record_read_apt_row;
  wire [7:0]   lht_update_valid;
  wire [63:0]  lht_update_row;
  wire [95:0]  lht_update_tag;
  wire [95:0]  lht_update_input;
  wire [55:0]  lht_update_lqid;
  wire [7:0]   lht_update_killed;
  wire [7:0]   lht_update_drop;
  wire [15:0]  apt_update_valid;
  wire [127:0] apt_update_row;
  wire [239:0] apt_update_tag;
  wire [719:0] apt_update_input;
  wire [111:0] apt_update_lqid;
  wire [15:0]  apt_update_killed;
  wire [15:0]  apt_update_drop;

  lap_train u_train (
    .clk              (clk),
    .reset_n          (reset_n),
    .walk_active      (walk_active),
    .walk_clear       (walk_clear),
    .kill_valid       (kill_valid),
    .kill_first       (kill_first),
    .kill_tail        (kill_tail),
    .train_valid      (train_valid),
    .train_lqid       (train_lqid),
    .train_addr       (train_addr),
    .train_pc         (train_pc),
    .record_select    (record_select),
    .record_valid     (record_read_valid),
    .record_context   (record_read_context),
    .record_apt_valid (record_read_apt_valid),
    .record_apt_bank  (record_read_apt_bank),
    .record_apt_row   (record_read_apt_row),
    .lht_update_valid (lht_update_valid),
    .lht_update_row   (lht_update_row),
    .lht_update_tag   (lht_update_tag),
    .lht_update_input (lht_update_input),
    .lht_update_lqid  (lht_update_lqid),
    .lht_update_killed (lht_update_killed),
    .lht_update_drop  (lht_update_drop),
    .apt_update_valid (apt_update_valid),
    .apt_update_row   (apt_update_row),
    .apt_update_tag   (apt_update_tag),
    .apt_update_input (apt_update_input),
    .apt_update_lqid  (apt_update_lqid),
    .apt_update_killed (apt_update_killed),
    .apt_update_drop  (apt_update_drop),
    .train_drop_events (train_drop_events)
  );

  // LHT BANKS
  wire [7:0] lht_busy;
  wire       lht_clk;

  lap_clock_gate u_lht_gate (
    .clk         (clk),
    .enable      ((|lane_lht_request) | (|lht_update_valid) | (|lht_busy) | walk_active | walk_clear | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (lht_clk)
  );

  wire [8*LANES-1:0] lht_grant;        // bank b at [LANES*b +: LANES]

  generate
    for (b = 0; b < 8; b = b + 1) begin : lht
      wire [LANES-1:0] lookup_valid;

      for (k = 0; k < LANES; k = k + 1) begin : request
        assign lookup_valid[k] = lane_lht_request[8*k + b];
      end

      lap_table_bank #(
        .LANES      (LANES),
        .APT        (0),
        .TAG_BITS   (12),
        .INPUT_BITS (12)
      ) u_bank (
        .clk          (lht_clk),
        .macro_clk    (clk),
        .test_enable  (scan_en),
        .reset_n      (reset_n),
        .walk_active  (walk_active),
        .walk_row     (walk_row),
        .walk_clear   (walk_clear),
        .lookup_valid (lookup_valid),
        .lookup_row   (lane_lht_row),
        .lookup_grant (lht_grant[LANES*b +: LANES]),
        .read_data    (lht_read_data[64*b +: 64]),
        .update_valid (lht_update_valid[b]),
        .update_row   (lht_update_row[8*b +: 8]),
        .update_tag   (lht_update_tag[12*b +: 12]),
        .update_input (lht_update_input[12*b +: 12]),
        .update_lqid  (lht_update_lqid[7*b +: 7]),
        .update_killed (lht_update_killed[b]),
        .update_drop  (lht_update_drop[b]),
        .kill_valid   (kill_valid),
        .kill_first   (kill_first),
        .kill_tail    (kill_tail),
        .busy         (lht_busy[b])
      );
    end
  endgenerate

  // APT BANKS
  wire [15:0] apt_busy;
  wire        apt_clk;

  lap_clock_gate u_apt_gate (
    .clk         (clk),
    .enable      ((|lane_apt_request) | (|apt_update_valid) | (|apt_busy) | walk_active | walk_clear | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (apt_clk)
  );

  wire [16*LANES-1:0] apt_grant;       // bank b at [LANES*b +: LANES]

  generate
    for (b = 0; b < 16; b = b + 1) begin : apt
      wire [LANES-1:0] lookup_valid;

      for (k = 0; k < LANES; k = k + 1) begin : request
        assign lookup_valid[k] = lane_apt_request[16*k + b];
      end

      lap_table_bank #(
        .LANES      (LANES),
        .APT        (1),
        .TAG_BITS   (15),
        .INPUT_BITS (45)
      ) u_bank (
        .clk          (apt_clk),
        .macro_clk    (clk),
        .test_enable  (scan_en),
        .reset_n      (reset_n),
        .walk_active  (walk_active),
        .walk_row     (walk_row),
        .walk_clear   (walk_clear),
        .lookup_valid (lookup_valid),
        .lookup_row   (lane_apt_row),
        .lookup_grant (apt_grant[LANES*b +: LANES]),
        .read_data    (apt_read_data[64*b +: 64]),
        .update_valid (apt_update_valid[b]),
        .update_row   (apt_update_row[8*b +: 8]),
        .update_tag   (apt_update_tag[15*b +: 15]),
        .update_input (apt_update_input[45*b +: 45]),
        .update_lqid  (apt_update_lqid[7*b +: 7]),
        .update_killed (apt_update_killed[b]),
        .update_drop  (apt_update_drop[b]),
        .kill_valid   (kill_valid),
        .kill_first   (kill_first),
        .kill_tail    (kill_tail),
        .busy         (apt_busy[b])
      );
    end
  endgenerate

  // GRANTS BACK TO THE LANES
  generate
    for (k = 0; k < LANES; k = k + 1) begin : grant
      wire [7:0]  lht_bank_grant;
      wire [15:0] apt_bank_grant;

      for (b = 0; b < 8; b = b + 1) begin : lht_bank
        assign lht_bank_grant[b] = lht_grant[LANES*b + k] & lane_lht_request[8*k + b];
      end

      for (b = 0; b < 16; b = b + 1) begin : apt_bank
        assign apt_bank_grant[b] = apt_grant[LANES*b + k] & lane_apt_request[16*k + b];
      end

      assign lane_lht_grant[k] = |lht_bank_grant;
      assign lane_apt_grant[k] = |apt_bank_grant;
    end
  endgenerate

  // IN-FLIGHT RECORDS
  lap_inflight #(
    .LANES (LANES)
  ) u_inflight (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .walk_active      (walk_active),
    .walk_clear       (walk_clear),
    .alloc_valid      (alloc_valid),
    .alloc_lqid       (alloc_lqid),
    .alloc_context    (port_context),
    .alloc_lane       (port_lane),
    .apt_write        (record_write),
    .apt_write_lqid   (record_lqid),
    .apt_write_bank   (record_apt_bank),
    .apt_write_row    (record_apt_row),
    .kill_valid       (kill_valid),
    .kill_first       (kill_first),
    .kill_tail        (kill_tail),
    .flush_kill_count (flush_kill_count),
    .train_select     (record_select),
    .train_valid      (record_read_valid),
    .train_context    (record_read_context),
    .train_apt_valid  (record_read_apt_valid),
    .train_apt_bank   (record_read_apt_bank),
    .train_apt_row    (record_read_apt_row)
  );

  // PROBE ARBITRATION
  wire [3:0]   accept_valid;
  wire [3:0]   offer_valid;
  wire [27:0]  accept_lqid;
  wire [179:0] accept_address;
  wire [1:0]   response_expect_valid;
  wire [3:0]   response_expect_pipe;
  wire [13:0]  response_expect_lqid;

  lap_probe_arbiter #(
    .LANES (LANES)
  ) u_probe (
    .clk               (clk),
    .reset_n           (reset_n),
    .walk_clear        (walk_clear),
    .candidate         (candidate),
    .candidate_kill    (candidate_kill),
    .candidate_address (candidate_address),
    .candidate_lqid    (candidate_lqid),
    .candidate_port    (candidate_port),
    .probe_req_valid   (probe_req_valid),
    .probe_req_addr    (probe_req_addr),
    .probe_req_lqid    (probe_req_lqid),
    .probe_req_ready   (probe_req_ready),
    .accept_valid      (accept_valid),
    .offer_valid       (offer_valid),
    .accept_lqid       (accept_lqid),
    .accept_address    (accept_address),
    .response_expect_valid (response_expect_valid),
    .response_expect_pipe  (response_expect_pipe),
    .response_expect_lqid  (response_expect_lqid),
    .probe_events      (probe_events),
    .probe_drop_events (probe_drop_events)
  );

  // PROBE RESPONSE REGISTERS
  // A response pairs with the probe accepted on its port four cycles before and is steered to
  // that probe's value-buffer bank before the register. A bank takes port 0 when the delay
  // line of port 0 names it, so that the choice and the index come from registers.
  reg [1:0]   response_match;
  reg [3:0]   bank_valid_next;
  reg [3:0]   bank_second_next;
  integer     r;
  integer     a;

  always @(*) begin
    for (r = 0; r < 2; r = r + 1)
      response_match[r] = probe_rsp_valid[r] & response_expect_valid[r] & (probe_rsp_lqid[7*r +: 7] == response_expect_lqid[7*r +: 7]);
    for (a = 0; a < 4; a = a + 1) begin
      bank_second_next[a] = !(response_expect_valid[0] & response_expect_pipe[1:0] == a[1:0]);
      bank_valid_next[a] = bank_second_next[a] ? response_match[1] & response_expect_pipe[3:2] == a[1:0] : response_match[0];
    end
  end

  reg [3:0]   response_valid;          // per value-buffer bank
  reg [3:0]   response_second;         // bank takes probe port 1
  reg [27:0]  response_lqid;
  reg [127:0] response_data;

  always @(posedge clk) begin
    if (!reset_n)
      response_valid <= 4'b0000;
    else
      response_valid <= bank_valid_next;
  end

  always @(posedge clk) begin
    for (a = 0; a < 4; a = a + 1) begin
      response_second[a] <= bank_second_next[a];
      response_lqid[7*a +: 7] <= bank_second_next[a] ? response_expect_lqid[13:7] : response_expect_lqid[6:0];
    end
    if (probe_rsp_valid[0])
      response_data[63:0] <= probe_rsp_data[63:0];
    if (probe_rsp_valid[1])
      response_data[127:64] <= probe_rsp_data[127:64];
  end

  // VALUE BUFFER BANKS

  generate
    for (p = 0; p < 4; p = p + 1) begin : vb
      lap_vb_bank u_bank (
        .clk            (clk),
        .reset_n        (reset_n),
        .test_enable    (scan_en),
        .alloc_valid    (alloc_valid[p]),
        .alloc_lqid     (alloc_lqid[7*p +: 7]),
        .accept_valid   (accept_valid[p]),
        .offer_valid    (offer_valid[p]),
        .accept_lqid    (accept_lqid[7*p +: 7]),
        .accept_addr    (accept_address[45*p +: 45]),
        .response_valid (response_valid[p]),
        .response_lqid  (response_lqid[7*p +: 7]),
        .response_data  (response_second[p] ? response_data[127:64] : response_data[63:0]),
        .agu_valid      (agu_valid[p]),
        .agu_lqid       (agu_lqid[7*p +: 7]),
        .agu_addr       (agu_addr[45*p +: 45]),
        .forward_enable (forward_enable),
        .walk_clear     (walk_clear),
        .fwd_hit        (fwd_hit[p]),
        .fwd_data       (fwd_data[64*p +: 64]),
        .hit_event      (hit_events[p]),
        .mismatch_event (mismatch_events[p])
      );
    end
  endgenerate


endmodule
