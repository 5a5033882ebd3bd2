package lap_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // HASHES
  function automatic logic [15:0] path_fold(logic [63:0] h);
    return h[15:0] ^ h[31:16] ^ h[47:32] ^ h[63:48];
  endfunction

  function automatic logic [15:0] context_hash(logic [63:0] h, logic [47:0] pc);
    return path_fold(h) ^ {pc[47:42], pc[1:0], 8'h00};
  endfunction

  function automatic logic [10:0] lht_index(logic [39:0] pc, logic [15:0] hash_context);
    logic [15:0] x;
    x = pc[15:0] ^ pc[31:16] ^ {8'h00, pc[39:32]} ^ hash_context;
    return x[10:0];
  endfunction

  function automatic logic [11:0] lht_tag(logic [39:0] pc, logic [15:0] hash_context);
    return pc[11:0] ^ pc[23:12] ^ pc[35:24] ^ {8'h00, pc[39:36]} ^ hash_context[15:4];
  endfunction

  function automatic logic [11:0] apt_index(logic [11:0] d1, logic [11:0] d2, logic [11:0] d3,
                                            logic [15:0] hash_context);
    return d1 ^ {d2[5:0], d2[11:6]} ^ {d3[2:0], d3[11:3]} ^ hash_context[11:0];
  endfunction

  function automatic logic [14:0] apt_tag(logic [39:0] pc, logic [15:0] hash_context);
    return pc[14:0] ^ pc[29:15] ^ {5'h00, pc[39:30]} ^ hash_context[14:0] ^ {hash_context[15], 14'h0000};
  endfunction

  // UPDATE RULES
  function automatic logic [63:0] lht_update(logic [63:0] w, logic [11:0] tag, logic [11:0] a);
    logic [2:0] confidence;
    if (w[63] && w[62:51] == tag) begin
      confidence = (w[2:0] == 3'd7) ? 3'd7 : w[2:0] + 3'd1;
      return {1'b1, tag, a - w[14:3], w[50:39], w[38:27], a, confidence};
    end
    return {1'b1, tag, 12'h000, 12'h000, 12'h000, a, 3'd0};
  endfunction

  function automatic logic [63:0] apt_update(logic [63:0] w, logic [14:0] tag, logic [44:0] a);
    if (w[63] && w[62:48] == tag) begin
      if (w[47:3] == a)
        return {w[63:3], (w[2:0] == 3'd7) ? 3'd7 : w[2:0] + 3'd1};
      if (w[2:0] != 3'd0)
        return {w[63:3], w[2:0] - 3'd1};
      return {1'b1, tag, a, 3'd0};
    end
    return {1'b1, tag, a, 3'd0};
  endfunction

  // Circular range from first up to, not including, last.
  function automatic bit in_range(logic [6:0] index, logic [6:0] first, logic [6:0] last);
    logic [6:0] offset;
    logic [6:0] length;
    offset = index - first;
    length = last - first;
    return offset < length;
  endfunction

  localparam int WAITING = 0;
  localparam int READING = 1;
  localparam int HOLDING = 2;

  // Counter numbers in register order from 0x010
  localparam int LOOKUPS     = 0;
  localparam int LANE_DROPS  = 1;
  localparam int BANK_DROPS  = 2;
  localparam int PROBES      = 3;
  localparam int PROBE_DROPS = 4;
  localparam int HITS        = 5;
  localparam int MISMATCHES  = 6;
  localparam int TRAIN_DROPS = 7;
  localparam int FLUSH_KILLS = 8;

endpackage

module lap_model #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         test_mode,       // bypasses both reset synchronizers

  input  logic [3:0]   alloc_valid,
  input  logic [191:0] alloc_pc,
  input  logic [27:0]  alloc_lqid,
  input  logic         br_valid,
  input  logic [5:0]   br_tag,
  input  logic [3:0]   br_target,
  input  logic         flush_valid,
  input  logic [5:0]   flush_tag,
  input  logic [6:0]   flush_lqid,
  input  logic [3:0]   flush_target,

  output logic [1:0]   probe_req_valid,
  output logic [89:0]  probe_req_addr,
  output logic [13:0]  probe_req_lqid,
  input  logic [1:0]   probe_req_ready,
  input  logic [1:0]   probe_rsp_valid,
  input  logic [13:0]  probe_rsp_lqid,
  input  logic [127:0] probe_rsp_data,
  input  logic [3:0]   agu_valid,
  input  logic [179:0] agu_addr,
  input  logic [27:0]  agu_lqid,
  output logic [3:0]   fwd_hit,
  output logic [255:0] fwd_data,
  input  logic [3:0]   train_valid,
  input  logic [27:0]  train_lqid,
  input  logic [179:0] train_addr,
  input  logic [159:0] train_pc,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import lap_model_pkg::*;

  typedef struct packed {
    logic        valid;
    logic [6:0]  lq;
    logic [1:0]  port;
    logic [15:0] hash_context;
    logic [14:0] apt_tag;
    logic [2:0]  lht_bank;
    logic [7:0]  lht_row;
    logic [11:0] lht_tag;
    logic [3:0]  apt_bank;
    logic [7:0]  apt_row;
    logic [63:0] word;
  } lane_stage_t;

  typedef struct packed {
    logic [7:0]  row;
    logic [14:0] tag;
    logic [6:0]  lq;
    logic [1:0]  state;
    logic [1:0]  pending;
    logic [44:0] input0;
    logic [44:0] input1;
    logic [63:0] word;
    logic [63:0] read_data;
    logic [3:0]  age;
  } queue_entry_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  lq;
    logic [44:0] addr;
    logic [39:0] pc;
  } train_first_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  lq;
    logic [44:0] addr;
    logic [2:0]  lht_bank;
    logic [7:0]  lht_row;
    logic [11:0] lht_tag;
    logic [14:0] apt_tag;
    logic        apt_valid;
    logic [3:0]  apt_bank;
    logic [7:0]  apt_row;
  } train_second_t;

  // RESET SYNCHRONIZERS
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic axi_sync1 = 1'b1;
  logic axi_sync2 = 1'b1;
  bit   core_reset_seen = 1'b0;     // read by the bench: outputs are judged after this
  bit   axi_reset_seen = 1'b0;
  bit   axi_in_reset;               // reset acted at the last axi_clk edge
  bit   axi_edge_next = 1'b1;       // the next clk edge is also an axi_clk edge

  // AXI DOMAIN
  logic [2:0]  ctrl;
  logic [2:0]  lht_threshold;
  logic [2:0]  apt_threshold;
  logic        invalidate_request;
  logic        aw_held;
  logic [11:0] aw_addr_held;
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;

  // CORE SETTINGS COPIES
  logic [2:0]  ctrl_copy;
  logic [2:0]  lht_threshold_copy;
  logic [2:0]  apt_threshold_copy;

  // INVALIDATE WALK
  logic        walk_active;
  logic [7:0]  walk_row;
  logic        acknowledge;

  // PATH HISTORY AND FLUSH
  logic [63:0] history;
  logic [63:0] checkpoint [64];
  logic        flush_pending;
  logic [6:0]  flush_first;
  logic [6:0]  flush_last;
  logic [3:0]  flush_new_target;
  logic [63:0] flush_checkpoint;
  logic [6:0]  tail;
  logic [1:0]  lane_pointer;

  // LANES AND PROBES
  lane_stage_t stage [1:6][4];
  logic [1:0]  probe_pointer;
  logic [1:0]  request_pipe [2];

  // IN-FLIGHT RECORDS
  logic        record_valid [128];
  logic [15:0] record_context [128];
  logic        record_apt_valid [128];
  logic [3:0]  record_apt_bank [128];
  logic [7:0]  record_apt_row [128];

  // TABLES: banks 0 to 7 are the LHT, 8 to 23 the APT
  logic [63:0]  table_word [24][256];
  queue_entry_t queue [24][2];
  int unsigned  queue_count [24];

  // TRAINING
  train_first_t  train_first [4];
  train_second_t train_second [4];

  // VALUE BUFFER
  logic        vb_valid [4][64];
  logic        vb_pending [4][64];
  logic        vb_bit6 [4][64];
  logic [44:0] vb_addr [4][64];
  logic [63:0] vb_data [4][64];
  logic        response_valid [2];
  logic [6:0]  response_lq [2];
  logic [63:0] response_data [2];
  logic        check_valid [4];
  logic [6:0]  check_lq [4];
  logic [44:0] check_addr [4];

  // ALLOCATIONS REGISTERED AT E1, WRITTEN AT E2
  logic        alloc_held [4];
  logic [6:0]  alloc_held_lq [4];
  logic        alloc_held_lane [4];
  logic [15:0] alloc_held_context [4];

  // PROBE DATA DELAY LINES, one entry per edge
  logic        accepted_log [8][2];
  logic [1:0]  accepted_log_pipe [8][2];
  logic [6:0]  accepted_log_lq [8][2];
  int unsigned core_edges;

  // COUNTERS, each adding the events registered at the edge before
  logic [31:0] counter [9];
  int          counted [9];
  int          flush_kills_counted;

  always @(negedge clk) axi_edge_next <= !axi_clk;

  // AXI READ MUX
  function automatic logic [31:0] register_value(logic [11:0] addr);
    case (addr)
      12'h000: return {29'd0, ctrl};
      12'h004: return {21'd0, apt_threshold, 5'd0, lht_threshold};
      // Busy holds until the acknowledge has dropped, so a write cannot
      // set the request again while the core still acknowledges.
      12'h008: return {31'd0, invalidate_request | acknowledge};
      12'h00C: return {16'h4C41, 12'h000, 4'(LANES)};
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030:
        return counter[4'((addr - 12'h010) >> 2)];
      // An unmapped read returns SLVERR with data 0.
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    return addr[1:0] == 2'b00 && addr <= 12'h030;
  endfunction

  always @(posedge clk) begin
    bit          axi_edge;
    bit          axi_reset_act;
    bit          core_reset_act;
    // AXI next state
    logic [2:0]  n_ctrl;
    logic [2:0]  n_lht_threshold;
    logic [2:0]  n_apt_threshold;
    logic        n_request;
    logic        n_aw_held;
    logic [11:0] n_aw_addr;
    logic        n_w_held;
    logic [31:0] n_w_data;
    logic [3:0]  n_w_strb;
    logic        n_bvalid;
    logic [1:0]  n_bresp;
    logic        n_rvalid;
    logic [31:0] n_rdata;
    logic [1:0]  n_rresp;
    logic [31:0] merged;

    axi_edge = axi_edge_next;
    axi_reset_act = axi_edge && !(test_mode ? axi_rst_n : axi_sync2);
    core_reset_act = !(test_mode ? rst_n : core_sync2);

    // AXI SLAVE, computed from the values before this edge
    n_ctrl = ctrl;
    n_lht_threshold = lht_threshold;
    n_apt_threshold = apt_threshold;
    n_request = invalidate_request;
    n_aw_held = aw_held;
    n_aw_addr = aw_addr_held;
    n_w_held = w_held;
    n_w_data = w_data_held;
    n_w_strb = w_strb_held;
    n_bvalid = s_axi_bvalid;
    n_bresp = s_axi_bresp;
    n_rvalid = s_axi_rvalid;
    n_rdata = s_axi_rdata;
    n_rresp = s_axi_rresp;
    if (axi_edge && !axi_reset_act) begin
      if (invalidate_request && acknowledge)
        n_request = 1'b0;
      if (aw_held && w_held) begin
        n_aw_held = 1'b0;
        n_w_held = 1'b0;
        n_bvalid = 1'b1;
        n_bresp = register_mapped(aw_addr_held) ? 2'b00 : 2'b10;
        for (int i = 0; i < 4; i++)
          merged[8*i +: 8] = w_strb_held[i] ? w_data_held[8*i +: 8] : 8'(register_value(aw_addr_held) >> (8*i));
        case (aw_addr_held)
          12'h000: n_ctrl = merged[2:0];
          12'h004: begin
            n_lht_threshold = merged[2:0];
            n_apt_threshold = merged[10:8];
          end
          12'h008: begin
            if (w_strb_held[0] && w_data_held[0] && !(invalidate_request || acknowledge))
              n_request = 1'b1;
          end
          default: ;
        endcase
      end else if (s_axi_bvalid && s_axi_bready) begin
        n_bvalid = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        n_aw_held = 1'b1;
        n_aw_addr = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        n_w_held = 1'b1;
        n_w_data = s_axi_wdata;
        n_w_strb = s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        n_rvalid = 1'b1;
        n_rdata = register_value(s_axi_araddr);
        n_rresp = register_mapped(s_axi_araddr) ? 2'b00 : 2'b10;
      end else if (s_axi_rvalid && s_axi_rready) begin
        n_rvalid = 1'b0;
      end
    end

    // CORE DOMAIN
    if (core_reset_act)
      core_reset();
    else
      core_step();
    if (core_reset_act)
      core_reset_seen = 1'b1;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;

    // AXI COMMIT
    if (axi_edge) begin
      if (axi_reset_act) begin
        ctrl = 3'b111;
        lht_threshold = 3'd3;
        apt_threshold = 3'd2;
        invalidate_request = 1'b0;
        aw_held = 1'b0;
        aw_addr_held = 12'h000;
        w_held = 1'b0;
        w_data_held = 32'd0;
        w_strb_held = 4'd0;
        s_axi_awready = 1'b0;
        s_axi_wready = 1'b0;
        s_axi_bvalid = 1'b0;
        s_axi_bresp = 2'b00;
        s_axi_arready = 1'b0;
        s_axi_rvalid = 1'b0;
        s_axi_rdata = 32'd0;
        s_axi_rresp = 2'b00;
        axi_reset_seen = 1'b1;
      end else begin
        ctrl = n_ctrl;
        lht_threshold = n_lht_threshold;
        apt_threshold = n_apt_threshold;
        invalidate_request = n_request;
        aw_held = n_aw_held;
        aw_addr_held = n_aw_addr;
        w_held = n_w_held;
        w_data_held = n_w_data;
        w_strb_held = n_w_strb;
        s_axi_bvalid = n_bvalid;
        s_axi_bresp = n_bresp;
        s_axi_rvalid = n_rvalid;
        s_axi_rdata = n_rdata;
        s_axi_rresp = n_rresp;
        s_axi_awready = !n_aw_held && !n_bvalid;
        s_axi_wready = !n_w_held && !n_bvalid;
        s_axi_arready = !n_rvalid;
      end
      axi_in_reset = axi_reset_act;
      axi_sync2 = axi_sync1;
      axi_sync1 = axi_rst_n;
    end
  end

  // CORE RESET
  task automatic core_reset();
    ctrl_copy = ctrl;
    lht_threshold_copy = lht_threshold;
    apt_threshold_copy = apt_threshold;
    walk_active = 1'b1;
    walk_row = 8'd0;
    acknowledge = 1'b0;
    history = 64'd0;
    flush_pending = 1'b0;
    flush_first = 7'd0;
    flush_last = 7'd0;
    flush_new_target = 4'd0;
    flush_checkpoint = 64'd0;
    tail = 7'd0;
    lane_pointer = 2'd0;
    probe_pointer = 2'd0;
    for (int s = 1; s <= 6; s++)
      for (int k = 0; k < 4; k++)
        stage[s][k] = '0;
    probe_req_valid = 2'b00;
    probe_req_addr = '0;
    probe_req_lqid = '0;
    request_pipe[0] = 2'd0;
    request_pipe[1] = 2'd0;
    for (int i = 0; i < 128; i++) begin
      record_valid[i] = 1'b0;
      record_context[i] = 16'd0;
      record_apt_valid[i] = 1'b0;
      record_apt_bank[i] = 4'd0;
      record_apt_row[i] = 8'd0;
    end
    for (int b = 0; b < 24; b++) begin
      queue_count[b] = 0;
      queue[b][0] = '0;
      queue[b][1] = '0;
    end
    for (int t = 0; t < 4; t++) begin
      train_first[t] = '0;
      train_second[t] = '0;
    end
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 64; r++) begin
        vb_valid[p][r] = 1'b0;
        vb_pending[p][r] = 1'b0;
        vb_bit6[p][r] = 1'b0;
      end
    for (int q = 0; q < 2; q++) begin
      response_valid[q] = 1'b0;
      response_lq[q] = 7'd0;
      response_data[q] = 64'd0;
    end
    for (int p = 0; p < 4; p++) begin
      check_valid[p] = 1'b0;
      check_lq[p] = 7'd0;
      check_addr[p] = 45'd0;
    end
    fwd_hit = 4'd0;
    fwd_data = '0;
    for (int c = 0; c < 9; c++) begin
      counter[c] = 32'd0;
      counted[c] = 0;
    end
    flush_kills_counted = 0;
    core_edges = 0;
    for (int p = 0; p < 4; p++) begin
      alloc_held[p] = 1'b0;
      alloc_held_lq[p] = 7'd0;
      alloc_held_lane[p] = 1'b0;
      alloc_held_context[p] = 16'd0;
    end
    for (int e = 0; e < 8; e++)
      for (int q = 0; q < 2; q++) begin
        accepted_log[e][q] = 1'b0;
        accepted_log_pipe[e][q] = 2'd0;
        accepted_log_lq[e][q] = 7'd0;
      end
  endtask

  // CORE EDGE
  task automatic core_step();
    bit          predict_enable;
    bit          probe_enable;
    bit          forward_enable;
    bit          walk_first;
    bit          walk_last;
    bit          kill;
    bit          in_window;
    bit          eligible;
    int          events [9];
    // allocation
    bit          has_lane [4];
    int          lane_port [4];
    bit          lane_used [4];
    int          picked;
    int          last_port;
    logic [6:0]  tail_after;
    logic [15:0] port_context [4];
    // path history
    logic [63:0] base_history;
    logic [63:0] n_history;
    bit          checkpoint_write;
    logic [63:0] checkpoint_data;
    // banks
    int          bank_op [24];      // 0 idle, 1 write, 2 read
    logic [7:0]  bank_row [24];
    logic [63:0] bank_data [24];
    bit          bank_queue_write [24];
    bit          entry_read [24][2];
    bit          lane_dropped_lht [4];
    bit          lane_dropped_apt [4];
    logic [63:0] lane_read_lht [4];
    logic [63:0] lane_read_apt [4];
    int          winner;
    // lanes
    lane_stage_t n_stage [1:6][4];
    bit          candidate [4];
    int          grants;
    int          granted_lane [2];
    bit          n_request_valid [2];
    logic [44:0] n_request_addr [2];
    logic [6:0]  n_request_lq [2];
    logic [1:0]  n_request_pipe [2];
    logic [63:0] entry;
    logic [11:0] apt_idx;
    bit          apt_record_write [4];
    // training
    train_first_t  n_first [4];
    train_second_t n_second [4];
    logic [15:0] train_context;
    logic [10:0] lht_idx;
    // queue entry
    int          cand_port;
    logic [7:0]  cand_row;
    logic [14:0] cand_tag;
    logic [44:0] cand_input;
    logic [6:0]  cand_lq;
    queue_entry_t n_queue [2];
    int          n_count;
    int          match;
    bit          new_entry;
    // value buffer
    bit          data_write [2];
    bit          accepted_now [2];
    logic [1:0]  accepted_pipe [2];
    logic [6:0]  accepted_lq [2];
    int          data_bank [2];
    bit          hit;
    bit          row_valid;
    logic [5:0]  row;

    predict_enable = ctrl_copy[0];
    probe_enable = ctrl_copy[1];
    forward_enable = ctrl_copy[2];
    for (int c = 0; c < 9; c++)
      events[c] = 0;

    // The core samples the AXI request register directly, with no copy, so
    // a walk starts at the clk edge after the AXI edge of the write.
    walk_first = !walk_active && invalidate_request && !acknowledge;
    walk_last = walk_active && walk_row == 8'd255;
    kill = flush_pending;
    in_window = flush_valid || flush_pending;

    // ALLOCATION TAIL
    tail_after = tail;
    for (int p = 0; p < 4; p++)
      if (alloc_valid[p])
        tail_after = alloc_lqid[7*p +: 7] + 7'd1;

    // LANE SELECTION
    for (int p = 0; p < 4; p++) begin
      has_lane[p] = 1'b0;
      port_context[p] = context_hash(history, alloc_pc[48*p +: 48]);
    end
    for (int k = 0; k < 4; k++) begin
      lane_used[k] = 1'b0;
      lane_port[k] = 0;
    end
    eligible = predict_enable && !walk_active && !in_window;
    picked = 0;
    last_port = 0;
    if (eligible) begin
      if (LANES == 4) begin
        for (int p = 0; p < 4; p++)
          if (alloc_valid[p]) begin
            has_lane[p] = 1'b1;
            lane_used[p] = 1'b1;
            lane_port[p] = p;
            picked++;
          end
      end else begin
        for (int i = 0; i < 4; i++) begin
          int p;
          p = (int'(lane_pointer) + i) % 4;
          if (alloc_valid[p] && picked < LANES) begin
            has_lane[p] = 1'b1;
            lane_used[picked] = 1'b1;
            lane_port[picked] = p;
            picked++;
            last_port = p;
          end
        end
        // The pointer moves only in cycles in which allocations may take lanes.
        if (picked > 0)
          lane_pointer = 2'((last_port + 1) % 4);
      end
    end
    if (predict_enable)
      for (int p = 0; p < 4; p++)
        if (alloc_valid[p]) begin
          if (has_lane[p])
            events[LOOKUPS]++;
          else
            events[LANE_DROPS]++;
        end

    // BANK ARBITRATION
    for (int k = 0; k < 4; k++) begin
      lane_dropped_lht[k] = 1'b0;
      lane_dropped_apt[k] = 1'b0;
      lane_read_lht[k] = 64'd0;
      lane_read_apt[k] = 64'd0;
    end
    for (int b = 0; b < 24; b++) begin
      bit requested;
      bank_op[b] = 0;
      bank_row[b] = 8'd0;
      bank_data[b] = 64'd0;
      bank_queue_write[b] = 1'b0;
      entry_read[b][0] = 1'b0;
      entry_read[b][1] = 1'b0;
      requested = 1'b0;
      winner = -1;
      for (int k = 0; k < LANES; k++)
        if (lane_requests(k, b)) begin
          requested = 1'b1;
          if (winner < 0)
            winner = k;
        end
      if (walk_active) begin
        bank_op[b] = 1;
        bank_row[b] = walk_row;
        bank_data[b] = 64'd0;
        for (int k = 0; k < LANES; k++)
          if (lane_requests(k, b))
            drop_lane(k, b, lane_dropped_lht, lane_dropped_apt);
      end else if (queue_count[b] > 0 && queue[b][0].state == 2'(HOLDING) &&
                   (queue_count[b] == 2 || queue[b][0].age >= 4'd8)) begin
        bank_op[b] = 1;
        bank_row[b] = queue[b][0].row;
        bank_data[b] = queue[b][0].word;
        bank_queue_write[b] = 1'b1;
        for (int k = 0; k < LANES; k++)
          if (lane_requests(k, b))
            drop_lane(k, b, lane_dropped_lht, lane_dropped_apt);
      end else if (queue_count[b] > 0 && queue[b][0].state == 2'(WAITING) &&
                   (queue_count[b] == 2 || queue[b][0].age >= 4'd8)) begin
        bank_op[b] = 2;
        bank_row[b] = queue[b][0].row;
        entry_read[b][0] = 1'b1;
        share_read(b, bank_row[b], lane_dropped_lht, lane_dropped_apt, lane_read_lht, lane_read_apt);
      end else if (requested) begin
        bank_op[b] = 2;
        bank_row[b] = lane_row(winner, b);
        share_read(b, bank_row[b], lane_dropped_lht, lane_dropped_apt, lane_read_lht, lane_read_apt);
        for (int j = 0; j < 2; j++)
          if (j < int'(queue_count[b]) && queue[b][j].state == 2'(WAITING) &&
              queue[b][j].row == bank_row[b])
            entry_read[b][j] = 1'b1;
      end else if (queue_count[b] > 0 && queue[b][0].state == 2'(HOLDING)) begin
        bank_op[b] = 1;
        bank_row[b] = queue[b][0].row;
        bank_data[b] = queue[b][0].word;
        bank_queue_write[b] = 1'b1;
      end else begin
        for (int j = 0; j < 2; j++)
          if (bank_op[b] == 0 && j < int'(queue_count[b]) && queue[b][j].state == 2'(WAITING)) begin
            bank_op[b] = 2;
            bank_row[b] = queue[b][j].row;
            entry_read[b][j] = 1'b1;
          end
      end
    end

    // LANE STAGES
    for (int s = 1; s <= 6; s++)
      for (int k = 0; k < 4; k++)
        n_stage[s][k] = '0;
    for (int k = 0; k < 4; k++)
      apt_record_write[k] = 1'b0;

    for (int k = 0; k < LANES; k++) begin
      // E1
      if (lane_used[k]) begin
        int p;
        logic [39:0] pc;
        p = lane_port[k];
        pc = alloc_pc[48*p + 2 +: 40];
        n_stage[1][k].valid = 1'b1;
        n_stage[1][k].lq = alloc_lqid[7*p +: 7];
        n_stage[1][k].port = 2'(p);
        n_stage[1][k].hash_context = port_context[p];
        lht_idx = lht_index(pc, port_context[p]);
        n_stage[1][k].lht_bank = lht_idx[2:0];
        n_stage[1][k].lht_row = lht_idx[10:3];
        n_stage[1][k].lht_tag = lht_tag(pc, port_context[p]);
        n_stage[1][k].apt_tag = apt_tag(pc, port_context[p]);
      end

      // E2
      if (stage[1][k].valid) begin
        if (lane_dropped_lht[k]) begin
          if (!(kill && in_range(stage[1][k].lq, flush_first, flush_last)))
            events[BANK_DROPS]++;
        end else begin
          n_stage[2][k] = stage[1][k];
          n_stage[2][k].word = lane_read_lht[k];
        end
      end

      // E3
      if (stage[2][k].valid)
        n_stage[3][k] = stage[2][k];

      // E4
      if (stage[3][k].valid) begin
        entry = stage[3][k].word;
        if (entry[63] && entry[62:51] == stage[3][k].lht_tag && entry[2:0] >= lht_threshold_copy) begin
          n_stage[4][k] = stage[3][k];
          apt_idx = apt_index(entry[50:39], entry[38:27], entry[26:15], stage[3][k].hash_context);
          n_stage[4][k].apt_bank = apt_idx[3:0];
          n_stage[4][k].apt_row = apt_idx[11:4];
          apt_record_write[k] = !(kill && in_range(stage[3][k].lq, flush_first, flush_last));
        end
      end

      // E5
      if (stage[4][k].valid) begin
        if (lane_dropped_apt[k]) begin
          if (!(kill && in_range(stage[4][k].lq, flush_first, flush_last)))
            events[BANK_DROPS]++;
        end else begin
          n_stage[5][k] = stage[4][k];
          n_stage[5][k].word = lane_read_apt[k];
        end
      end

      // E6
      if (stage[5][k].valid)
        n_stage[6][k] = stage[5][k];

      // E7 candidates
      candidate[k] = 1'b0;
      if (stage[6][k].valid) begin
        entry = stage[6][k].word;
        candidate[k] = probe_enable && entry[63] && entry[62:48] == stage[6][k].apt_tag &&
                       entry[2:0] >= apt_threshold_copy;
      end
    end

    // PROBE ARBITRATION
    grants = 0;
    for (int q = 0; q < 2; q++) begin
      n_request_valid[q] = 1'b0;
      n_request_addr[q] = 45'd0;
      n_request_lq[q] = 7'd0;
      n_request_pipe[q] = 2'd0;
      granted_lane[q] = 0;
    end
    for (int i = 0; i < LANES; i++) begin
      int k;
      k = (int'(probe_pointer) + i) % LANES;
      if (candidate[k]) begin
        if (grants < 2) begin
          granted_lane[grants] = k;
          if (!(kill && in_range(stage[6][k].lq, flush_first, flush_last))) begin
            n_request_valid[grants] = 1'b1;
            n_request_addr[grants] = stage[6][k].word[47:3];
            n_request_lq[grants] = stage[6][k].lq;
            n_request_pipe[grants] = stage[6][k].port;
          end
          grants++;
        end else if (!(kill && in_range(stage[6][k].lq, flush_first, flush_last))) begin
          events[PROBE_DROPS]++;
        end
      end
    end
    if (grants > 0)
      probe_pointer = 2'((granted_lane[grants-1] + 1) % LANES);

    // FLUSH KILL OF LANE STAGES
    // A killed lane still took part in bank arbitration and probe grants in
    // the cycle before the kill; only its own results are removed.
    if (kill)
      for (int s = 2; s <= 6; s++)
        for (int k = 0; k < 4; k++)
          if (n_stage[s][k].valid && in_range(n_stage[s][k].lq, flush_first, flush_last))
            n_stage[s][k] = '0;

    // PROBE ACCEPTANCE
    for (int q = 0; q < 2; q++) begin
      accepted_now[q] = probe_req_valid[q] && probe_req_ready[q];
      accepted_pipe[q] = request_pipe[q];
      accepted_lq[q] = probe_req_lqid[7*q +: 7];
    end
    for (int q = 0; q < 2; q++)
      if (probe_req_valid[q]) begin
        if (probe_req_ready[q])
          events[PROBES]++;
        else
          events[PROBE_DROPS]++;
      end

    // PROBE DATA LOOKUP
    // The data registered at the last edge was at the port in the cycle
    // before; its probe was accepted four cycles earlier, at edge now - 5.
    for (int q = 0; q < 2; q++) begin
      int e;
      e = int'((core_edges + 3) % 8);
      data_write[q] = 1'b0;
      data_bank[q] = int'(accepted_log_pipe[e][q]);
      if (response_valid[q] && accepted_log[e][q] && accepted_log_lq[e][q] == response_lq[q]) begin
        row = response_lq[q][5:0];
        data_write[q] = vb_pending[data_bank[q]][row] && vb_bit6[data_bank[q]][row] == response_lq[q][6];
      end
    end
    // Port 1 gives way whenever both ports name one bank, written or not.
    if (response_valid[0] && response_valid[1] && data_bank[0] == data_bank[1])
      data_write[1] = 1'b0;

    // AGU CHECK
    for (int p = 0; p < 4; p++) begin
      hit = 1'b0;
      if (check_valid[p]) begin
        row = check_lq[p][5:0];
        row_valid = vb_valid[p][row] && vb_bit6[p][row] == check_lq[p][6];
        if (row_valid && vb_addr[p][row] == check_addr[p]) begin
          if (forward_enable) begin
            hit = 1'b1;
            events[HITS]++;
          end
        end else if (row_valid) begin
          events[MISMATCHES]++;
        end
      end
      fwd_hit[p] = hit;
      fwd_data[64*p +: 64] = hit ? vb_data[p][check_lq[p][5:0]] : 64'd0;
    end

    // TRAINING T2
    for (int t = 0; t < 4; t++) begin
      n_second[t] = '0;
      // A whole drop is counted even when a flush kills the stage at T2.
      if (train_first[t].valid) begin
        if (walk_active || !record_valid[train_first[t].lq]) begin
          events[TRAIN_DROPS]++;
        end else begin
          train_context = record_context[train_first[t].lq];
          lht_idx = lht_index(train_first[t].pc, train_context);
          n_second[t].valid = 1'b1;
          n_second[t].lq = train_first[t].lq;
          n_second[t].addr = train_first[t].addr;
          n_second[t].lht_bank = lht_idx[2:0];
          n_second[t].lht_row = lht_idx[10:3];
          n_second[t].lht_tag = lht_tag(train_first[t].pc, train_context);
          n_second[t].apt_tag = apt_tag(train_first[t].pc, train_context);
          n_second[t].apt_valid = record_apt_valid[train_first[t].lq];
          n_second[t].apt_bank = record_apt_bank[train_first[t].lq];
          n_second[t].apt_row = record_apt_row[train_first[t].lq];
        end
      end
    end

    // TRAINING T1
    for (int t = 0; t < 4; t++) begin
      n_first[t].valid = train_valid[t];
      n_first[t].lq = train_lqid[7*t +: 7];
      n_first[t].addr = train_addr[45*t +: 45];
      n_first[t].pc = train_pc[40*t +: 40];
    end

    // UPDATE QUEUES
    for (int b = 0; b < 24; b++) begin
      cand_port = -1;
      cand_row = 8'd0;
      cand_tag = 15'd0;
      cand_input = 45'd0;
      cand_lq = 7'd0;
      for (int t = 0; t < 4; t++)
        if (train_second[t].valid) begin
          bit updates_bank;
          logic [7:0]  t_row;
          logic [14:0] t_tag;
          if (b < 8) begin
            updates_bank = int'(train_second[t].lht_bank) == b;
            t_row = train_second[t].lht_row;
            t_tag = {3'b000, train_second[t].lht_tag};
          end else begin
            updates_bank = train_second[t].apt_valid && int'(train_second[t].apt_bank) == b - 8;
            t_row = train_second[t].apt_row;
            t_tag = train_second[t].apt_tag;
          end
          if (updates_bank) begin
            if (cand_port < 0 && !walk_active) begin
              cand_port = t;
              cand_row = t_row;
              cand_tag = t_tag;
              cand_input = train_second[t].addr;
              cand_lq = train_second[t].lq;
            end else begin
              events[TRAIN_DROPS]++;
            end
          end
        end

      n_queue[0] = queue[b][0];
      n_queue[1] = queue[b][1];
      n_count = int'(queue_count[b]);
      new_entry = 1'b0;

      // entry rules against the queue at the start of the cycle
      if (cand_port >= 0) begin
        match = -1;
        for (int j = 0; j < 2; j++)
          if (j < n_count && !(j == 0 && bank_queue_write[b]) && queue[b][j].row == cand_row && match < 0)
            match = j;
        if (match >= 0 && queue[b][match].tag == cand_tag) begin
          if (queue[b][match].state == 2'(HOLDING)) begin
            n_queue[match].word = apply_input(b, queue[b][match].word, cand_tag, cand_input);
            n_queue[match].lq = cand_lq;
          end else if (queue[b][match].pending < 2'd2) begin
            n_queue[match].input1 = cand_input;
            n_queue[match].pending = 2'd2;
            n_queue[match].lq = cand_lq;
          end else begin
            events[TRAIN_DROPS]++;
          end
        end else if (match >= 0) begin
          events[TRAIN_DROPS]++;
        end else if (n_count - (bank_queue_write[b] ? 1 : 0) < 2) begin
          new_entry = 1'b1;
        end else begin
          events[TRAIN_DROPS]++;
        end
      end

      // read completion, reads at this edge and ages
      for (int j = 0; j < 2; j++)
        if (j < n_count) begin
          if (queue[b][j].state == 2'(READING)) begin
            logic [63:0] w;
            w = apply_input(b, queue[b][j].read_data, queue[b][j].tag, n_queue[j].input0);
            if (n_queue[j].pending == 2'd2)
              w = apply_input(b, w, queue[b][j].tag, n_queue[j].input1);
            n_queue[j].word = w;
            n_queue[j].state = 2'(HOLDING);
            n_queue[j].pending = 2'd0;
          end
          if (entry_read[b][j]) begin
            n_queue[j].state = 2'(READING);
            n_queue[j].read_data = table_word[b][bank_row[b]];
          end
          n_queue[j].age = (queue[b][j].age == 4'd15) ? 4'd15 : queue[b][j].age + 4'd1;
        end

      if (bank_queue_write[b]) begin
        n_queue[0] = n_queue[1];
        n_count--;
      end
      if (new_entry) begin
        n_queue[n_count] = '0;
        n_queue[n_count].row = cand_row;
        n_queue[n_count].tag = cand_tag;
        n_queue[n_count].lq = cand_lq;
        n_queue[n_count].state = 2'(WAITING);
        n_queue[n_count].pending = 2'd1;
        n_queue[n_count].input0 = cand_input;
        n_queue[n_count].age = 4'd0;
        n_count++;
      end
      // The kill looks at the youngest LQ index after this edge's merge.
      if (kill) begin
        if (n_count == 2 && in_range(n_queue[1].lq, flush_first, flush_last))
          n_count = 1;
        if (n_count >= 1 && in_range(n_queue[0].lq, flush_first, flush_last)) begin
          n_queue[0] = n_queue[1];
          n_count--;
        end
      end
      if (walk_first)
        n_count = 0;
      queue[b][0] = n_queue[0];
      queue[b][1] = n_queue[1];
      queue_count[b] = n_count;
    end

    // TABLE WRITES
    for (int b = 0; b < 24; b++)
      if (bank_op[b] == 1)
        table_word[b][bank_row[b]] = bank_data[b];

    // TRAINING STAGES COMMIT
    for (int t = 0; t < 4; t++) begin
      if (kill && n_second[t].valid && in_range(n_second[t].lq, flush_first, flush_last))
        n_second[t] = '0;
      if (kill && n_first[t].valid && in_range(n_first[t].lq, flush_first, flush_last))
        n_first[t] = '0;
      if (walk_first) begin
        n_second[t] = '0;
        n_first[t] = '0;
      end
      train_second[t] = n_second[t];
      train_first[t] = n_first[t];
    end

    // IN-FLIGHT RECORDS
    // FLUSH_KILLS is registered at edge c+3 and, like every counter, added
    // one edge later.
    events[FLUSH_KILLS] = flush_kills_counted;
    flush_kills_counted = 0;
    if (kill)
      for (int i = 0; i < 128; i++)
        if (record_valid[i] && in_range(7'(i), flush_first, flush_last))
          flush_kills_counted++;
    for (int k = 0; k < LANES; k++)
      if (apt_record_write[k]) begin
        record_apt_valid[stage[3][k].lq] = 1'b1;
        record_apt_bank[stage[3][k].lq] = n_stage[4][k].apt_bank;
        record_apt_row[stage[3][k].lq] = n_stage[4][k].apt_row;
      end
    for (int p = 0; p < 4; p++)
      if (alloc_held[p]) begin
        record_valid[alloc_held_lq[p]] = alloc_held_lane[p];
        record_context[alloc_held_lq[p]] = alloc_held_context[p];
        record_apt_valid[alloc_held_lq[p]] = 1'b0;
      end
    if (kill)
      for (int i = 0; i < 128; i++)
        if (in_range(7'(i), flush_first, flush_last)) begin
          record_valid[i] = 1'b0;
          record_apt_valid[i] = 1'b0;
        end
    if (walk_first)
      for (int i = 0; i < 128; i++) begin
        record_valid[i] = 1'b0;
        record_apt_valid[i] = 1'b0;
      end

    // VALUE BUFFER: data, then acceptance, then allocation
    for (int q = 0; q < 2; q++)
      if (data_write[q]) begin
        row = response_lq[q][5:0];
        vb_data[data_bank[q]][row] = response_data[q];
        vb_valid[data_bank[q]][row] = 1'b1;
        vb_pending[data_bank[q]][row] = 1'b0;
      end
    for (int q = 0; q < 2; q++)
      if (probe_req_valid[q] && probe_req_ready[q]) begin
        row = probe_req_lqid[7*q +: 6];
        vb_addr[request_pipe[q]][row] = probe_req_addr[45*q +: 45];
        vb_pending[request_pipe[q]][row] = 1'b1;
        vb_valid[request_pipe[q]][row] = 1'b0;
        vb_bit6[request_pipe[q]][row] = probe_req_lqid[7*q + 6];
      end
    for (int p = 0; p < 4; p++)
      if (alloc_held[p]) begin
        row = alloc_held_lq[p][5:0];
        vb_valid[p][row] = 1'b0;
        vb_pending[p][row] = 1'b0;
        vb_bit6[p][row] = alloc_held_lq[p][6];
      end
    if (walk_first)
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 64; r++) begin
          vb_valid[p][r] = 1'b0;
          vb_pending[p][r] = 1'b0;
        end
    for (int q = 0; q < 2; q++) begin
      response_valid[q] = probe_rsp_valid[q];
      response_lq[q] = probe_rsp_lqid[7*q +: 7];
      response_data[q] = probe_rsp_data[64*q +: 64];
    end
    for (int p = 0; p < 4; p++) begin
      check_valid[p] = agu_valid[p];
      check_lq[p] = agu_lqid[7*p +: 7];
      check_addr[p] = agu_addr[45*p +: 45];
    end

    // LANE AND REQUEST REGISTERS
    // The walk's first edge empties E7 too, so no request leaves after it.
    if (walk_first) begin
      for (int s = 1; s <= 6; s++)
        for (int k = 0; k < 4; k++)
          n_stage[s][k] = '0;
      for (int q = 0; q < 2; q++)
        n_request_valid[q] = 1'b0;
    end
    for (int s = 1; s <= 6; s++)
      for (int k = 0; k < 4; k++)
        stage[s][k] = n_stage[s][k];
    for (int q = 0; q < 2; q++) begin
      probe_req_valid[q] = n_request_valid[q];
      probe_req_addr[45*q +: 45] = n_request_valid[q] ? n_request_addr[q] : 45'd0;
      probe_req_lqid[7*q +: 7] = n_request_valid[q] ? n_request_lq[q] : 7'd0;
      request_pipe[q] = n_request_pipe[q];
    end

    // PATH HISTORY, CHECKPOINTS AND FLUSH
    base_history = flush_pending ? {flush_checkpoint[59:0], flush_new_target} : history;
    n_history = base_history;
    checkpoint_write = 1'b0;
    checkpoint_data = base_history;
    if (br_valid && !flush_valid) begin
      n_history = {base_history[59:0], br_target};
      checkpoint_write = 1'b1;
    end
    if (flush_valid) begin
      flush_first = flush_lqid;
      flush_last = tail_after;
      flush_new_target = flush_target;
      flush_checkpoint = checkpoint[flush_tag];
    end
    flush_pending = flush_valid;
    if (checkpoint_write)
      checkpoint[br_tag] = checkpoint_data;
    history = n_history;
    tail = flush_valid ? flush_lqid : tail_after;

    // INVALIDATE WALK
    if (walk_first) begin
      walk_active = 1'b1;
      walk_row = 8'd0;
    end else if (walk_active) begin
      walk_row = walk_row + 8'd1;
      if (walk_last)
        walk_active = 1'b0;
    end
    if (walk_last && invalidate_request)
      acknowledge = 1'b1;
    else if (!invalidate_request)
      acknowledge = 1'b0;

    // SETTINGS COPIES
    ctrl_copy = ctrl;
    lht_threshold_copy = lht_threshold;
    apt_threshold_copy = apt_threshold;

    // ALLOCATIONS FOR E2 AND PROBE DELAY LINES
    // The walk's first edge empties the lanes, and with them the allocations
    // that would write their records at the next edge.
    for (int p = 0; p < 4; p++) begin
      alloc_held[p] = alloc_valid[p] && !walk_first;
      alloc_held_lq[p] = alloc_lqid[7*p +: 7];
      alloc_held_lane[p] = has_lane[p];
      alloc_held_context[p] = port_context[p];
    end
    for (int q = 0; q < 2; q++) begin
      accepted_log[core_edges % 8][q] = accepted_now[q];
      accepted_log_pipe[core_edges % 8][q] = accepted_pipe[q];
      accepted_log_lq[core_edges % 8][q] = accepted_lq[q];
    end
    core_edges++;

    // COUNTERS
    for (int c = 0; c < 9; c++) begin
      counter[c] = counter[c] + 32'(counted[c]);
      counted[c] = events[c];
    end
  endtask

  // BANK ARBITRATION HELPERS
  function automatic bit lane_requests(int k, int b);
    if (b < 8)
      return stage[1][k].valid && int'(stage[1][k].lht_bank) == b;
    return stage[4][k].valid && int'(stage[4][k].apt_bank) == b - 8;
  endfunction

  function automatic logic [7:0] lane_row(int k, int b);
    return (b < 8) ? stage[1][k].lht_row : stage[4][k].apt_row;
  endfunction

  task automatic drop_lane(int k, int b, ref bit dropped_lht [4], ref bit dropped_apt [4]);
    if (b < 8)
      dropped_lht[k] = 1'b1;
    else
      dropped_apt[k] = 1'b1;
  endtask

  task automatic share_read(int b, logic [7:0] r, ref bit dropped_lht [4], ref bit dropped_apt [4],
                            ref logic [63:0] read_lht [4], ref logic [63:0] read_apt [4]);
    for (int k = 0; k < LANES; k++)
      if (lane_requests(k, b)) begin
        if (lane_row(k, b) != r)
          drop_lane(k, b, dropped_lht, dropped_apt);
        else if (b < 8)
          read_lht[k] = table_word[b][r];
        else
          read_apt[k] = table_word[b][r];
      end
  endtask

  function automatic logic [63:0] apply_input(int b, logic [63:0] w, logic [14:0] tag, logic [44:0] a);
    if (b < 8)
      return lht_update(w, tag[11:0], a[11:0]);
    return apt_update(w, tag, a);
  endfunction

endmodule
