// ROOT CLOCK-GATE CHECK
// The bench counts idle edges at the pins, and the gate monitor at the end of this file reads
// the count. Only the white-box bench binds the monitor to the gate cells, because the
// sign-off bench keeps to the ports.
package lap_gate_pkg;
  localparam int GATE_DRAIN = 8;   // idle edges after which every root gate is closed
  localparam int ROOT_GATES = 12;  // four lanes, LHT, APT, in-flight, counters, four VB banks
  int idle_edges = 0;
  int gates_watched = 0;
  int gate_checks = 0;
  int gate_errors = 0;
endpackage

module lepus_lap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lap_model_pkg::*;

  // PLUSARGS
  real         period_ns = 0.833;
  string       test = "random";
  int unsigned seed = 1;
  bit          trace = 1'b0;
  bit          pin_window = 1'b0;  // pins hold their value only around the rising edge
  bit          gate_check = 1'b0;  // the gate monitor must be bound and see idle cycles

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // DRIVEN INPUTS
  logic [3:0]   alloc_valid = '0;
  logic [191:0] alloc_pc = '0;
  logic [27:0]  alloc_lqid = '0;
  logic         br_valid = 1'b0;
  logic [5:0]   br_tag = '0;
  logic [3:0]   br_target = '0;
  logic         flush_valid = 1'b0;
  logic [5:0]   flush_tag = '0;
  logic [6:0]   flush_lqid = '0;
  logic [3:0]   flush_target = '0;
  logic [1:0]   probe_req_ready = '0;
  logic [1:0]   probe_rsp_valid = '0;
  logic [13:0]  probe_rsp_lqid = '0;
  logic [127:0] probe_rsp_data = '0;
  logic [3:0]   agu_valid = '0;
  logic [179:0] agu_addr = '0;
  logic [27:0]  agu_lqid = '0;
  logic [3:0]   train_valid = '0;
  logic [27:0]  train_lqid = '0;
  logic [179:0] train_addr = '0;
  logic [159:0] train_pc = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1'b0;

  // VALUES ON THE DUT PINS
  // The class writes the inputs above, and the clock process copies them
  // here before each rising edge. Verilator does not re-evaluate logic whose
  // only inputs are written from a class method, so the DUT reads only these.
  // The resets are copied too, because in test mode they reach the registers' logic directly.
  logic pin_rst_n = 1'b0;
  logic pin_axi_rst_n = 1'b0;
  logic pin_test_mode = 1'b0;
  logic [3:0] pin_alloc_valid = '0;
  logic [191:0] pin_alloc_pc = '0;
  logic [27:0] pin_alloc_lqid = '0;
  logic  pin_br_valid = '0;
  logic [5:0] pin_br_tag = '0;
  logic [3:0] pin_br_target = '0;
  logic  pin_flush_valid = '0;
  logic [5:0] pin_flush_tag = '0;
  logic [6:0] pin_flush_lqid = '0;
  logic [3:0] pin_flush_target = '0;
  logic [1:0] pin_probe_req_ready = '0;
  logic [1:0] pin_probe_rsp_valid = '0;
  logic [13:0] pin_probe_rsp_lqid = '0;
  logic [127:0] pin_probe_rsp_data = '0;
  logic [3:0] pin_agu_valid = '0;
  logic [179:0] pin_agu_addr = '0;
  logic [27:0] pin_agu_lqid = '0;
  logic [3:0] pin_train_valid = '0;
  logic [27:0] pin_train_lqid = '0;
  logic [179:0] pin_train_addr = '0;
  logic [159:0] pin_train_pc = '0;
  logic  pin_s_axi_awvalid = '0;
  logic [11:0] pin_s_axi_awaddr = '0;
  logic  pin_s_axi_wvalid = '0;
  logic [31:0] pin_s_axi_wdata = '0;
  logic [3:0] pin_s_axi_wstrb = '0;
  logic  pin_s_axi_bready = '0;
  logic  pin_s_axi_arvalid = '0;
  logic [11:0] pin_s_axi_araddr = '0;
  logic  pin_s_axi_rready = '0;
  // DUT OUTPUTS
  logic [1:0]   dut_probe_req_valid;
  logic [89:0]  dut_probe_req_addr;
  logic [13:0]  dut_probe_req_lqid;
  logic [3:0]   dut_fwd_hit;
  logic [255:0] dut_fwd_data;
  logic         dut_s_axi_awready;
  logic         dut_s_axi_wready;
  logic         dut_s_axi_bvalid;
  logic [1:0]   dut_s_axi_bresp;
  logic         dut_s_axi_arready;
  logic         dut_s_axi_rvalid;
  logic [31:0]  dut_s_axi_rdata;
  logic [1:0]   dut_s_axi_rresp;
  logic [15:0]  dut_scan_out;

  // MODEL OUTPUTS
  logic [1:0]   model_probe_req_valid;
  logic [89:0]  model_probe_req_addr;
  logic [13:0]  model_probe_req_lqid;
  logic [3:0]   model_fwd_hit;
  logic [255:0] model_fwd_data;
  logic         model_s_axi_awready;
  logic         model_s_axi_wready;
  logic         model_s_axi_bvalid;
  logic [1:0]   model_s_axi_bresp;
  logic         model_s_axi_arready;
  logic         model_s_axi_rvalid;
  logic [31:0]  model_s_axi_rdata;
  logic [1:0]   model_s_axi_rresp;

  lepus_lap dut (
    .clk             (clk),
    .rst_n           (pin_rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (pin_axi_rst_n),
    .alloc_valid     (pin_alloc_valid),
    .alloc_pc        (pin_alloc_pc),
    .alloc_lqid      (pin_alloc_lqid),
    .br_valid        (pin_br_valid),
    .br_tag          (pin_br_tag),
    .br_target       (pin_br_target),
    .flush_valid     (pin_flush_valid),
    .flush_tag       (pin_flush_tag),
    .flush_lqid      (pin_flush_lqid),
    .flush_target    (pin_flush_target),
    .probe_req_valid (dut_probe_req_valid),
    .probe_req_addr  (dut_probe_req_addr),
    .probe_req_lqid  (dut_probe_req_lqid),
    .probe_req_ready (pin_probe_req_ready),
    .probe_rsp_valid (pin_probe_rsp_valid),
    .probe_rsp_lqid  (pin_probe_rsp_lqid),
    .probe_rsp_data  (pin_probe_rsp_data),
    .agu_valid       (pin_agu_valid),
    .agu_addr        (pin_agu_addr),
    .agu_lqid        (pin_agu_lqid),
    .fwd_hit         (dut_fwd_hit),
    .fwd_data        (dut_fwd_data),
    .train_valid     (pin_train_valid),
    .train_lqid      (pin_train_lqid),
    .train_addr      (pin_train_addr),
    .train_pc        (pin_train_pc),
    .s_axi_awvalid   (pin_s_axi_awvalid),
    .s_axi_awready   (dut_s_axi_awready),
    .s_axi_awaddr    (pin_s_axi_awaddr),
    .s_axi_wvalid    (pin_s_axi_wvalid),
    .s_axi_wready    (dut_s_axi_wready),
    .s_axi_wdata     (pin_s_axi_wdata),
    .s_axi_wstrb     (pin_s_axi_wstrb),
    .s_axi_bvalid    (dut_s_axi_bvalid),
    .s_axi_bready    (pin_s_axi_bready),
    .s_axi_bresp     (dut_s_axi_bresp),
    .s_axi_arvalid   (pin_s_axi_arvalid),
    .s_axi_arready   (dut_s_axi_arready),
    .s_axi_araddr    (pin_s_axi_araddr),
    .s_axi_rvalid    (dut_s_axi_rvalid),
    .s_axi_rready    (pin_s_axi_rready),
    .s_axi_rdata     (dut_s_axi_rdata),
    .s_axi_rresp     (dut_s_axi_rresp),
    .scan_in         (16'h0000),
    .scan_out        (dut_scan_out),
    .scan_en         (1'b0),
    .test_mode       (pin_test_mode)
  );

  lap_model model (
    .clk             (clk),
    .rst_n           (rst_n),
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .alloc_valid     (alloc_valid),
    .alloc_pc        (alloc_pc),
    .alloc_lqid      (alloc_lqid),
    .br_valid        (br_valid),
    .br_tag          (br_tag),
    .br_target       (br_target),
    .flush_valid     (flush_valid),
    .flush_tag       (flush_tag),
    .flush_lqid      (flush_lqid),
    .flush_target    (flush_target),
    .probe_req_valid (model_probe_req_valid),
    .probe_req_addr  (model_probe_req_addr),
    .probe_req_lqid  (model_probe_req_lqid),
    .probe_req_ready (probe_req_ready),
    .probe_rsp_valid (probe_rsp_valid),
    .probe_rsp_lqid  (probe_rsp_lqid),
    .probe_rsp_data  (probe_rsp_data),
    .agu_valid       (agu_valid),
    .agu_addr        (agu_addr),
    .agu_lqid        (agu_lqid),
    .fwd_hit         (model_fwd_hit),
    .fwd_data        (model_fwd_data),
    .train_valid     (train_valid),
    .train_lqid      (train_lqid),
    .train_addr      (train_addr),
    .train_pc        (train_pc),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (model_s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (model_s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (model_s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (model_s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (model_s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (model_s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (model_s_axi_rdata),
    .s_axi_rresp     (model_s_axi_rresp)
  );

  // WATCHDOG
  int watchdog_cycles = 300000;

  // BOOKKEEPING
  int cycle = 0;
  int errors = 0;
  int mismatch_lines = 0;
  int mismatch_limit = 12;
  int watch_addr = -1;          // register read again and again, for debugging
  int threshold_setting = -1;   // THRESHOLD written after reset, for debugging
  int checks = 0;

  // MEMORY MODEL
  logic [63:0] stored_word [logic [44:0]];

  // RENAME MODEL
  logic [6:0]  rename_tail = 7'd0;
  int          live_loads = 0;
  int          next_serial = 1;
  bit          lq_live [128];
  int          lq_serial [128];
  int          lq_alloc_cycle [128];
  logic [47:0] lq_pc [128];
  logic [44:0] lq_addr [128];
  int          lq_loop [128];          // loop load that issued it, -1 for none
  int          lq_events [128];        // scheduled checks and trainings still to come
  int          alloc_ports_used = 0;   // ports already given this cycle, as a mask
  bit          tag_written [64];
  int          next_branch_tag = 0;

  // probe, data and check results per load serial
  int          probe_cycle_of [int];
  int          probe_port_of [int];
  int          hit_cycle_of [int];
  logic [63:0] hit_data_of [int];
  int          check_done_of [int];

  // L1D MODEL
  bit          l1d_valid [8][2];
  logic [6:0]  l1d_lq [8][2];
  logic [63:0] l1d_data [8][2];
  int          l1d_miss_percent = 0;

  // LOAD/STORE UNIT MODEL
  bit          lsu_probed [128];
  logic [44:0] lsu_probe_addr [128];
  bit          lsu_stale [128];
  int          stale_hits_ignored = 0;
  int          hits_checked = 0;

  // SCHEDULED AGU CHECKS AND TRAININGS
  bit          agu_due [64][4];
  int          agu_due_serial [64][4];
  logic [6:0]  agu_due_lq [64][4];
  logic [44:0] agu_due_addr [64][4];
  bit          train_due [64][4];
  int          train_due_serial [64][4];
  logic [6:0]  train_due_lq [64][4];
  bit          check_history_valid [8][4];
  int          check_history_serial [8][4];
  logic [6:0]  check_history_lq [8][4];
  logic [44:0] check_history_addr [8][4];

  // PROBE READY
  int          ready_percent = 100;
  bit          ready_directed = 1'b0;

  // COUNTS AT THE PORTS
  int          port_probes = 0;
  int          port_checks = 0;
  int          port_hits = 0;
  int          port_allocs = 0;
  int          port_trainings = 0;
  int          longest_alloc_to_probe = 0;
  int          shortest_alloc_to_probe = 1000;
  int          agu_latency_longest = 0;
  int          agu_latency_shortest = 1000;

  // LOOP DRIVER
  typedef struct {
    bit          active;
    int          port;
    logic [47:0] pc;
    logic [44:0] base;
    int          period;
    logic [44:0] stride;
    int          interval;
    int          offset;
    int          agu_delay;
    int          train_delay;
    int          occurrence;
    int          first_probe;
    int          probes;
    int          hits;
    int          last_serial;
    int          step;         // occurrences per address of the pattern
  } loop_load_t;

  loop_load_t loop_load [16];
  int         loop_start = 0;

  // CYCLE
  // The test process asks for each cycle and waits while one always block
  // does the work of the cycle.
  bit tick_pending = 1'b0;

  // AXI MASTER
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          order;        // 0 together, 1 address first, 2 data first
    int          gap;          // AXI cycles between the two channels
    int          start_delay;  // AXI cycles before the first valid
    int          ready_delay;  // AXI cycles before bready or rready
  } axi_op_t;

  axi_op_t     write_queue [$];
  axi_op_t     read_queue [$];
  int          writes_done = 0;
  int          reads_done = 0;
  int          transfers_abandoned = 0;
  logic [31:0] read_data_log [$];
  logic [1:0]  read_resp_log [$];
  logic [1:0]  write_resp_log [$];

  int          write_state = 0;   // 0 idle, 1 start delay, 2 address and data, 3 response
  axi_op_t     write_op;
  int          write_wait = 0;
  bit          aw_sent = 1'b0;
  bit          w_sent = 1'b0;
  bit          aw_done = 1'b0;
  bit          w_done = 1'b0;
  int          read_state = 0;    // 0 idle, 1 start delay, 2 address, 3 data
  axi_op_t     read_op;
  int          read_wait = 0;
  bit          aw_handshake = 1'b0;
  bit          w_handshake = 1'b0;
  bit          b_handshake = 1'b0;
  bit          ar_handshake = 1'b0;
  bit          r_handshake = 1'b0;
  logic [1:0]  bresp_seen = 2'b00;
  logic [31:0] rdata_seen = 32'd0;
  logic [1:0]  rresp_seen = 2'b00;
  logic [11:0] read_addr_accepted = 12'h000;

  // Steady history: sixteen branches of one target leave a history that
  // a flush of checkpoint 15 with the same target restores exactly.
  localparam logic [3:0] STEADY_TARGET = 4'hA;
  localparam logic [63:0] STEADY_HISTORY = {16{STEADY_TARGET}};

  // BACKGROUND TRAFFIC
  bit loop_running = 1'b0;
  bit loop_branches = 1'b0;
  bit random_running = 1'b0;
  int random_flush_percent = 2;
  int random_alloc_percent = 60;
  int workload_phase = 0;
  int random_branch_percent = 15;

  typedef struct {
    logic [47:0] pc;
    logic [44:0] base;
    int          period;
    logic [44:0] stride;
    int          occurrence;
  } random_load_t;

  random_load_t random_load [12];

  // TEST HELPERS
  logic [6:0] last_alloc_lq;

  // PROCEDURES
  // Kept in a class, so that each is compiled once and not expanded at every call.
  class bench;

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= mismatch_limit) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function void expect_true(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    // OUTPUT COMPARISON
    static function void compare_field(string name, logic [255:0] dut_value, logic [255:0] model_value);
      if (dut_value !== model_value) begin
        errors++;
        mismatch_lines++;
        $display("MISMATCH cycle %0d (%.3f ns) %s%s: dut %h model %h", cycle, $realtime, name,
                 (name == "s_axi_rdata" || name == "s_axi_rresp") ? $sformatf(" of %03h", read_addr_accepted) : "",
                 dut_value, model_value);
        if (mismatch_lines >= mismatch_limit) begin
          $display("BENCH FAIL");
          $finish;
        end
      end
    endfunction

    static function void compare_outputs();
      if (model.core_reset_seen) begin
        compare_field("probe_req_valid", 256'(dut_probe_req_valid), 256'(model_probe_req_valid));
        compare_field("probe_req_addr", 256'(dut_probe_req_addr), 256'(model_probe_req_addr));
        compare_field("probe_req_lqid", 256'(dut_probe_req_lqid), 256'(model_probe_req_lqid));
        compare_field("fwd_hit", 256'(dut_fwd_hit), 256'(model_fwd_hit));
        compare_field("fwd_data", dut_fwd_data, model_fwd_data);
      end
      if (model.axi_reset_seen) begin
        compare_field("s_axi_awready", 256'(dut_s_axi_awready), 256'(model_s_axi_awready));
        compare_field("s_axi_wready", 256'(dut_s_axi_wready), 256'(model_s_axi_wready));
        compare_field("s_axi_bvalid", 256'(dut_s_axi_bvalid), 256'(model_s_axi_bvalid));
        compare_field("s_axi_bresp", 256'(dut_s_axi_bresp), 256'(model_s_axi_bresp));
        compare_field("s_axi_arready", 256'(dut_s_axi_arready), 256'(model_s_axi_arready));
        compare_field("s_axi_rvalid", 256'(dut_s_axi_rvalid), 256'(model_s_axi_rvalid));
        compare_field("s_axi_rdata", 256'(dut_s_axi_rdata), 256'(model_s_axi_rdata));
        compare_field("s_axi_rresp", 256'(dut_s_axi_rresp), 256'(model_s_axi_rresp));
      end
    endfunction

    static function logic [63:0] memory_word(logic [44:0] addr);
      if (stored_word.exists(addr))
        return stored_word[addr];
      return {addr[31:0] ^ 32'h5A5A_0F0F, addr[44:13] * 32'h9E37_79B9 ^ 32'hC3A5_1234};
    endfunction

    static function bit load_current(int serial, logic [6:0] lq);
      return lq_live[lq] && lq_serial[lq] == serial;
    endfunction

    static function bit can_alloc();
      return live_loads < 120 && !lq_live[rename_tail];
    endfunction

    // Allocations of one cycle must be made in ascending port order.
    static function int alloc_load(int port, logic [47:0] pc, logic [44:0] addr,
                                      int agu_delay, int train_delay, int loop_index = -1);
      logic [6:0] lq;
      int serial;
      if (!can_alloc() || (alloc_ports_used >> port) != 0) begin
        $display("ERROR cycle %0d: bench allocation on port %0d refused", cycle, port);
        errors++;
        return 0;
      end
      lq = rename_tail;
      serial = next_serial++;
      alloc_ports_used |= 1 << port;
      alloc_valid[port] = 1'b1;
      alloc_pc[48*port +: 48] = pc;
      alloc_lqid[7*port +: 7] = lq;
      lq_live[lq] = 1'b1;
      lq_serial[lq] = serial;
      lq_alloc_cycle[lq] = cycle;
      lq_pc[lq] = pc;
      lq_addr[lq] = addr;
      lq_loop[lq] = loop_index;
      lq_events[lq] = (agu_delay > 0 ? 1 : 0) + (train_delay > 0 ? 1 : 0);
      lsu_probed[lq] = 1'b0;
      lsu_stale[lq] = 1'b0;
      rename_tail = lq + 7'd1;
      last_alloc_lq = lq;
      live_loads++;
      port_allocs++;
      if (agu_delay > 0)
        schedule_check(serial, lq, port, addr, agu_delay);
      if (train_delay > 0)
        schedule_training(serial, lq, train_delay);
      return serial;
    endfunction

    static function void schedule_check(int serial, logic [6:0] lq, int port, logic [44:0] addr, int delay);
      for (int d = delay; d < 64; d++)
        if (!agu_due[(cycle + d) % 64][port]) begin
          agu_due[(cycle + d) % 64][port] = 1'b1;
          agu_due_serial[(cycle + d) % 64][port] = serial;
          agu_due_lq[(cycle + d) % 64][port] = lq;
          agu_due_addr[(cycle + d) % 64][port] = addr;
          return;
        end
    endfunction

    static function void schedule_training(int serial, logic [6:0] lq, int delay);
      for (int d = delay; d < 64; d++)
        for (int t = 0; t < 4; t++)
          if (!train_due[(cycle + d) % 64][t]) begin
            train_due[(cycle + d) % 64][t] = 1'b1;
            train_due_serial[(cycle + d) % 64][t] = serial;
            train_due_lq[(cycle + d) % 64][t] = lq;
            return;
          end
    endfunction


    // A training presented now, outside the schedule of its load.
    static function void train_now(int port, logic [6:0] lq, logic [47:0] pc, logic [44:0] addr);
      train_valid[port] = 1'b1;
      train_lqid[7*port +: 7] = lq;
      train_addr[45*port +: 45] = addr;
      train_pc[40*port +: 40] = pc[41:2];
      port_trainings++;
    endfunction

    static function void event_done(logic [6:0] lq);
      lq_events[lq]--;
      if (lq_events[lq] <= 0)
        retire(lq);
    endfunction

    static function void retire(logic [6:0] lq);
      if (lq_live[lq]) begin
        lq_live[lq] = 1'b0;
        live_loads--;
      end
    endfunction

    static function void branch(logic [3:0] target, int tag = -1);
      if (tag < 0) begin
        tag = next_branch_tag;
        next_branch_tag = (next_branch_tag + 1) % 64;
      end
      br_valid = 1'b1;
      br_tag = 6'(tag);
      br_target = target;
      if (!flush_valid)
        tag_written[tag] = 1'b1;
    endfunction

    // The flush takes the allocations already made in this cycle into its range.
    static function void flush(logic [6:0] first, int tag, logic [3:0] target);
      logic [6:0] length;
      if (!tag_written[tag]) begin
        $display("ERROR cycle %0d: bench flush names unwritten checkpoint %0d", cycle, tag);
        errors++;
      end
      flush_valid = 1'b1;
      flush_tag = 6'(tag);
      flush_lqid = first;
      flush_target = target;
      length = rename_tail - first;
      for (int i = 0; i < 128; i++)
        if (7'(i - int'(first)) < length)
          retire(7'(i));
      rename_tail = first;
    endfunction

    static function void clear_core_inputs();
      alloc_valid = '0;
      alloc_pc = '0;
      alloc_lqid = '0;
      br_valid = 1'b0;
      br_tag = '0;
      br_target = '0;
      flush_valid = 1'b0;
      flush_tag = '0;
      flush_lqid = '0;
      flush_target = '0;
      probe_rsp_valid = '0;
      probe_rsp_lqid = '0;
      probe_rsp_data = '0;
      agu_valid = '0;
      agu_addr = '0;
      agu_lqid = '0;
      train_valid = '0;
      train_lqid = '0;
      train_addr = '0;
      train_pc = '0;
      alloc_ports_used = 0;
    endfunction

    static function void forget_loads();
      for (int i = 0; i < 128; i++) begin
        lq_live[i] = 1'b0;
        lq_serial[i] = 0;
        lq_loop[i] = -1;
        lq_events[i] = 0;
        lsu_probed[i] = 1'b0;
        lsu_stale[i] = 1'b0;
      end
      for (int s = 0; s < 8; s++)
        for (int p = 0; p < 4; p++)
          check_history_valid[s][p] = 1'b0;
      live_loads = 0;
      rename_tail = 7'd0;
      for (int s = 0; s < 64; s++)
        for (int p = 0; p < 4; p++) begin
          agu_due[s][p] = 1'b0;
          train_due[s][p] = 1'b0;
        end
      for (int s = 0; s < 8; s++)
        for (int q = 0; q < 2; q++)
          l1d_valid[s][q] = 1'b0;
      for (int t = 0; t < 64; t++)
        tag_written[t] = 1'b0;
    endfunction

    static function void loop_clear();
      for (int i = 0; i < 16; i++)
        loop_load[i].active = 1'b0;
      loop_start = cycle;
    endfunction

    static function int loop_add(int port, logic [47:0] pc, logic [44:0] base, int period,
                                    logic [44:0] stride, int interval, int offset,
                                    int agu_delay = 12, int train_delay = 14);
      for (int i = 0; i < 16; i++)
        if (!loop_load[i].active) begin
          loop_load[i].active = 1'b1;
          loop_load[i].port = port;
          loop_load[i].pc = pc;
          loop_load[i].base = base;
          loop_load[i].period = period;
          loop_load[i].stride = stride;
          loop_load[i].interval = interval;
          loop_load[i].offset = offset;
          loop_load[i].agu_delay = agu_delay;
          loop_load[i].train_delay = train_delay;
          loop_load[i].occurrence = 0;
          loop_load[i].first_probe = -1;
          loop_load[i].probes = 0;
          loop_load[i].hits = 0;
          loop_load[i].last_serial = 0;
          loop_load[i].step = 1;
          return i;
        end
      return -1;
    endfunction

    static function logic [44:0] loop_address(int i, int occurrence);
      return loop_load[i].base + 45'((occurrence / loop_load[i].step) % loop_load[i].period) * loop_load[i].stride;
    endfunction

    static function int loop_issue(int i);
      int serial;
      serial = alloc_load(loop_load[i].port, loop_load[i].pc, loop_address(i, loop_load[i].occurrence),
                          loop_load[i].agu_delay, loop_load[i].train_delay, i);
      loop_load[i].last_serial = serial;
      loop_load[i].occurrence++;
      return serial;
    endfunction

    static function void loop_step();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 16; i++)
          if (loop_load[i].active && loop_load[i].port == p &&
              (cycle - loop_start) % loop_load[i].interval == loop_load[i].offset &&
              !alloc_valid[p] && can_alloc())
            void'(loop_issue(i));
    endfunction

    static task tick();
      tick_pending = 1'b1;
      wait (!tick_pending);
    endtask

    static function void before_edge();
      int slot;
      logic [6:0] lq;
      slot = cycle % 64;
      background();
      if (watch_addr >= 0 && model.axi_reset_seen && read_queue.size() == 0 && read_state == 0)
        axi_read_start(12'(watch_addr));

      // L1D answers
      for (int q = 0; q < 2; q++)
        if (l1d_valid[cycle % 8][q]) begin
          probe_rsp_valid[q] = 1'b1;
          probe_rsp_lqid[7*q +: 7] = l1d_lq[cycle % 8][q];
          probe_rsp_data[64*q +: 64] = l1d_data[cycle % 8][q];
          l1d_valid[cycle % 8][q] = 1'b0;
        end

      // AGU checks and trainings that are due
      for (int p = 0; p < 4; p++)
        if (agu_due[slot][p]) begin
          agu_due[slot][p] = 1'b0;
          lq = agu_due_lq[slot][p];
          if (load_current(agu_due_serial[slot][p], lq) && !agu_valid[p]) begin
            agu_valid[p] = 1'b1;
            agu_addr[45*p +: 45] = agu_due_addr[slot][p];
            agu_lqid[7*p +: 7] = lq;
            check_done_of[agu_due_serial[slot][p]] = cycle;
            event_done(lq);
          end
        end
      for (int t = 0; t < 4; t++)
        if (train_due[slot][t]) begin
          train_due[slot][t] = 1'b0;
          lq = train_due_lq[slot][t];
          if (load_current(train_due_serial[slot][t], lq) && !train_valid[t]) begin
            train_valid[t] = 1'b1;
            train_lqid[7*t +: 7] = lq;
            train_addr[45*t +: 45] = lq_addr[lq];
            train_pc[40*t +: 40] = lq_pc[lq][41:2];
            port_trainings++;
            event_done(lq);
          end
        end
      for (int p = 0; p < 4; p++) begin
        check_history_valid[cycle % 8][p] = agu_valid[p];
        check_history_lq[cycle % 8][p] = agu_lqid[7*p +: 7];
        check_history_addr[cycle % 8][p] = agu_addr[45*p +: 45];
        check_history_serial[cycle % 8][p] = lq_serial[agu_lqid[7*p +: 7]];
        if (agu_valid[p])
          port_checks++;
      end

      // probe ready and acceptance
      if (!ready_directed)
        for (int q = 0; q < 2; q++)
          probe_req_ready[q] = ($urandom_range(99) < ready_percent);
      for (int q = 0; q < 2; q++)
        if (dut_probe_req_valid[q] && probe_req_ready[q])
          accept_probe(q);

      if (trace)
        $display("TRACE %0d alloc %b br %b flush %b/%h rsp %b agu %b train %b ready %b | req %b %h fwd %b",
                 cycle, alloc_valid, br_valid, flush_valid, flush_lqid, probe_rsp_valid, agu_valid,
                 train_valid, probe_req_ready, dut_probe_req_valid, dut_probe_req_lqid, dut_fwd_hit);

    endfunction

    static function void accept_probe(int q);
      logic [6:0]  lq;
      logic [44:0] addr;
      int          serial;
      int          latency;
      lq = dut_probe_req_lqid[7*q +: 7];
      addr = dut_probe_req_addr[45*q +: 45];
      port_probes++;
      if ($urandom_range(99) >= l1d_miss_percent) begin
        l1d_valid[(cycle + 4) % 8][q] = 1'b1;
        l1d_lq[(cycle + 4) % 8][q] = lq;
        l1d_data[(cycle + 4) % 8][q] = memory_word(addr);
      end
      lsu_probed[lq] = 1'b1;
      lsu_probe_addr[lq] = addr;
      lsu_stale[lq] = 1'b0;
      if (lq_serial[lq] > 0) begin
        serial = lq_serial[lq];
        probe_cycle_of[serial] = cycle;
        probe_port_of[serial] = q;
        latency = cycle - lq_alloc_cycle[lq];
        if (latency > longest_alloc_to_probe)
          longest_alloc_to_probe = latency;
        if (latency < shortest_alloc_to_probe)
          shortest_alloc_to_probe = latency;
        if (lq_loop[lq] >= 0) begin
          loop_load[lq_loop[lq]].probes++;
          if (loop_load[lq_loop[lq]].first_probe < 0)
            loop_load[lq_loop[lq]].first_probe = loop_load[lq_loop[lq]].occurrence;
        end
      end
    endfunction

    // A store after a probe was accepted makes a later hit on that probe stale.
    static function void store_word(logic [44:0] addr, logic [63:0] value);
      stored_word[addr] = value;
      for (int i = 0; i < 128; i++)
        if (lsu_probed[i] && lsu_probe_addr[i] == addr)
          lsu_stale[i] = 1'b1;
    endfunction

    static function void observe_forwarding();
      int s;
      logic [6:0] lq;
      s = (cycle - 2) % 8;
      for (int p = 0; p < 4; p++)
        if (dut_fwd_hit[p]) begin
          if (!check_history_valid[s][p]) begin
            fail($sformatf("fwd_hit on pipe %0d without an AGU check two cycles before", p));
          end else begin
            lq = check_history_lq[s][p];
            port_hits++;
            if (lsu_probed[lq] && lsu_stale[lq]) begin
              stale_hits_ignored++;
            end else begin
              hits_checked++;
              if (dut_fwd_data[64*p +: 64] !== memory_word(check_history_addr[s][p]))
                fail($sformatf("pipe %0d forwarded %h, memory holds %h", p, dut_fwd_data[64*p +: 64],
                               memory_word(check_history_addr[s][p])));
            end
            hit_cycle_of[check_history_serial[s][p]] = cycle;
            hit_data_of[check_history_serial[s][p]] = dut_fwd_data[64*p +: 64];
            measure_agu_latency(p);
            if (lq_loop[lq] >= 0 && lq_serial[lq] == check_history_serial[s][p])
              loop_load[lq_loop[lq]].hits++;
          end
        end
    endfunction

    // The latency is found from the data alone: the nearest earlier check on
    // the pipe whose address holds the forwarded word.
    static function void measure_agu_latency(int p);
      for (int k = 1; k <= 4; k++)
        if (check_history_valid[(cycle - k) % 8][p] &&
            memory_word(check_history_addr[(cycle - k) % 8][p]) == dut_fwd_data[64*p +: 64]) begin
          if (k > agu_latency_longest)
            agu_latency_longest = k;
          if (k < agu_latency_shortest)
            agu_latency_shortest = k;
          return;
        end
    endfunction

    static task idle(int cycles);
      repeat (cycles) tick();
    endtask


    // Lets every scheduled check and training fire.
    static task drain();
      repeat (64) tick();
    endtask

    static task write_start_now();
      write_state = 2;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      if (write_op.order != 2) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_op.addr;
        aw_sent = 1'b1;
      end
      if (write_op.order != 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_op.data;
        s_axi_wstrb = write_op.strb;
        w_sent = 1'b1;
      end
      write_wait = write_op.gap;
    endtask

    static task axi_write_channel();
      if (write_state == 3) begin
        if (b_handshake) begin
          s_axi_bready = 1'b0;
          write_resp_log.push_back(bresp_seen);
          writes_done++;
          write_state = 0;
        end else if (write_wait > 0) begin
          write_wait--;
        end else begin
          s_axi_bready = 1'b1;
        end
      end
      if (write_state == 2) begin
        if (aw_handshake) begin
          s_axi_awvalid = 1'b0;
          aw_done = 1'b1;
        end
        if (w_handshake) begin
          s_axi_wvalid = 1'b0;
          w_done = 1'b1;
        end
        if (aw_done && w_done) begin
          write_state = 3;
          write_wait = write_op.ready_delay;
          if (write_wait == 0)
            s_axi_bready = 1'b1;
          else
            write_wait--;
        end else if ((aw_done && !w_sent) || (w_done && !aw_sent)) begin
          if (write_wait > 0) begin
            write_wait--;
          end else if (!w_sent) begin
            s_axi_wvalid = 1'b1;
            s_axi_wdata = write_op.data;
            s_axi_wstrb = write_op.strb;
            w_sent = 1'b1;
          end else begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = write_op.addr;
            aw_sent = 1'b1;
          end
        end
      end
      if (write_state == 1) begin
        if (write_wait > 0)
          write_wait--;
        else
          write_start_now();
      end
      if (write_state == 0 && write_queue.size() > 0) begin
        write_op = write_queue.pop_front();
        if (write_op.start_delay > 0) begin
          write_state = 1;
          write_wait = write_op.start_delay - 1;
        end else begin
          write_start_now();
        end
      end
    endtask

    static task axi_read_channel();
      if (read_state == 3) begin
        if (r_handshake) begin
          s_axi_rready = 1'b0;
          read_data_log.push_back(rdata_seen);
          read_resp_log.push_back(rresp_seen);
          reads_done++;
          read_state = 0;
        end else if (read_wait > 0) begin
          read_wait--;
        end else begin
          s_axi_rready = 1'b1;
        end
      end
      if (read_state == 2 && ar_handshake) begin
        s_axi_arvalid = 1'b0;
        read_state = 3;
        read_wait = read_op.ready_delay;
        if (read_wait == 0)
          s_axi_rready = 1'b1;
        else
          read_wait--;
      end
      if (read_state == 1) begin
        if (read_wait > 0) begin
          read_wait--;
        end else begin
          read_state = 2;
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_op.addr;
        end
      end
      if (read_state == 0 && read_queue.size() > 0) begin
        read_op = read_queue.pop_front();
        if (read_op.start_delay > 0) begin
          read_state = 1;
          read_wait = read_op.start_delay - 1;
        end else begin
          read_state = 2;
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_op.addr;
        end
      end
    endtask

    static function void axi_write_start(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                            int order = 0, int gap = 0, int start_delay = 0,
                                            int ready_delay = 0);
      axi_op_t op;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.order = order;
      op.gap = gap;
      op.start_delay = start_delay;
      op.ready_delay = ready_delay;
      write_queue.push_back(op);
    endfunction

    static function void axi_read_start(logic [11:0] addr, int start_delay = 0, int ready_delay = 0);
      axi_op_t op;
      op.addr = addr;
      op.data = 32'd0;
      op.strb = 4'h0;
      op.order = 0;
      op.gap = 0;
      op.start_delay = start_delay;
      op.ready_delay = ready_delay;
      read_queue.push_back(op);
    endfunction

    static function bit axi_idle();
      return write_queue.size() == 0 && read_queue.size() == 0 && write_state == 0 && read_state == 0;
    endfunction

    static task axi_wait(bit run_loads = 1'b0);
      int limit;
      limit = 0;
      while (!axi_idle() && limit < 400) begin
        if (run_loads)
          loop_step();
        tick();
        limit++;
      end
      tick();
      if (limit >= 400)
        fail("AXI transfer did not complete");
    endtask

    static task axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                             int order = 0, int gap = 0);
      axi_write_start(addr, data, strb, order, gap);
      axi_wait();
    endtask

    static task axi_read(logic [11:0] addr, output logic [31:0] data);
      axi_read_start(addr);
      axi_wait();
      data = read_data_log[$];
    endtask

    static task read_all_registers();
      for (int a = 0; a <= 12'h030; a += 4)
        axi_read_start(12'(a));
      axi_wait();
    endtask

    static task read_counter(int number, output logic [31:0] value);
      axi_read(12'h010 + 12'(4 * number), value);
    endtask


    static task wait_walk();
      int limit;
      limit = 0;
      tick();
      while (model.walk_active && limit < 1000) begin
        tick();
        limit++;
      end
    endtask

    static task startup(bit random_start = 1'b0);
      logic [31:0] info;
      clear_core_inputs();
      forget_loads();
      loop_clear();
      rst_n = random_start;
      axi_rst_n = random_start;
      @(negedge clk);
      if (random_start) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (200) begin
          random_port_inputs();
          tick();
        end
        clear_core_inputs();
        random_axi_inputs_off();
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
      end
      idle(4);
      rst_n = 1'b1;
      idle(4);
      axi_rst_n = 1'b1;
      forget_loads();
      wait_walk();
      axi_read(12'h00C, info);
      expect_true(info[31:16] == 16'h4C41 && info[3:0] == 4'd4,
                  $sformatf("INFO reads %h, expected 4C41 and four lanes", info));
      if (threshold_setting >= 0)
        axi_write(12'h004, 32'(threshold_setting));
    endtask

    // Random values on every input, used only before the first reset.
    static task random_port_inputs();
      alloc_valid = 4'($urandom);
      alloc_pc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      alloc_lqid = 28'($urandom);
      br_valid = 1'($urandom);
      br_tag = 6'($urandom);
      br_target = 4'($urandom);
      flush_valid = ($urandom_range(9) == 0);
      flush_tag = 6'($urandom);
      flush_lqid = 7'($urandom);
      flush_target = 4'($urandom);
      probe_rsp_valid = 2'($urandom);
      probe_rsp_lqid = 14'($urandom);
      probe_rsp_data = {$urandom, $urandom, $urandom, $urandom};
      agu_valid = 4'($urandom);
      agu_addr = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      agu_lqid = 28'($urandom);
      train_valid = 4'($urandom);
      train_lqid = 28'($urandom);
      train_addr = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      train_pc = {$urandom, $urandom, $urandom, $urandom, $urandom};
      ready_directed = 1'b1;
      probe_req_ready = 2'($urandom);
      write_queue.delete();
      read_queue.delete();
      if ($urandom_range(3) == 0)
        axi_read_start(12'($urandom_range(15) * 4));
      if ($urandom_range(7) == 0)
        axi_write_start(12'($urandom_range(3) * 4), $urandom, 4'($urandom));
    endtask

    static task random_axi_inputs_off();
      write_queue.delete();
      read_queue.delete();
      ready_directed = 1'b0;
    endtask

    // HASH HELPERS FOR STIMULUS
    static function logic [2:0] lht_bank_of(logic [47:0] pc, logic [63:0] history);
      logic [10:0] index;
      index = lht_index(pc[41:2], context_hash(history, pc));
      return index[2:0];
    endfunction

    static function logic [7:0] lht_row_of(logic [47:0] pc, logic [63:0] history);
      logic [10:0] index;
      index = lht_index(pc[41:2], context_hash(history, pc));
      return index[10:3];
    endfunction

    static function logic [3:0] apt_bank_of(logic [47:0] pc, logic [63:0] history,
                                               logic [11:0] d1, logic [11:0] d2, logic [11:0] d3);
      logic [11:0] index;
      index = apt_index(d1, d2, d3, context_hash(history, pc));
      return index[3:0];
    endfunction

    static function logic [47:0] random_pc();
      return {16'h0000, $urandom} & 48'h0000_FFFF_FFFC | 48'h0000_4000_0000;
    endfunction

    static task steady_history();
      for (int i = 0; i < 16; i++) begin
        branch(STEADY_TARGET, i);
        tick();
      end
      next_branch_tag = 16;
    endtask

    static task restore_steady(logic [6:0] first);
      flush(first, 15, STEADY_TARGET);
    endtask

    // Probes of a load serial after the bench has run past it.
    static function bit was_probed(int serial);
      return probe_cycle_of.exists(serial);
    endfunction

    static function bit was_hit(int serial);
      return hit_cycle_of.exists(serial);
    endfunction

    static function void random_pool();
      for (int i = 0; i < 12; i++) begin
        random_load[i].pc = random_pc() | 48'($urandom_range(3));
        random_load[i].base = 45'({$urandom_range(255), 12'h000}) + 45'h1_0000;
        random_load[i].period = (i < 4) ? 1 : (i < 8) ? 2 : 3;
        random_load[i].stride = 45'($urandom_range(4095, 1));
        random_load[i].occurrence = 0;
      end
    endfunction

    static function void random_cycle();
      int k;
      int agu_delay;
      int train_delay;
      logic [44:0] addr;
      logic [3:0] targets [3];
      // mostly the steady target, so that contexts recur and loads become confident
      targets[0] = STEADY_TARGET;
      targets[1] = STEADY_TARGET;
      targets[2] = ($urandom_range(3) == 0) ? 4'h3 : STEADY_TARGET;
      for (int p = 0; p < 4; p++)
        if (!alloc_valid[p] && $urandom_range(99) < random_alloc_percent && can_alloc() &&
            (alloc_ports_used >> p) == 0) begin
          k = $urandom_range(11);
          addr = random_load[k].base + 45'(random_load[k].occurrence % random_load[k].period) * random_load[k].stride;
          random_load[k].occurrence++;
          case ($urandom_range(9))
            0, 1:    agu_delay = $urandom_range(11, 8);
            2, 3:    agu_delay = $urandom_range(30, 15);
            default: agu_delay = $urandom_range(14, 12);
          endcase
          case ($urandom_range(9))
            0:       train_delay = 0;
            1, 2, 3: train_delay = $urandom_range(40, 8);
            default: train_delay = 14;
          endcase
          void'(alloc_load(p, random_load[k].pc, addr, agu_delay, train_delay));
        end
      if ($urandom_range(99) < random_flush_percent && !flush_valid) begin
        int back;
        int tag;
        back = $urandom_range(8);
        tag = $urandom_range(63);
        for (int i = 0; i < 64 && !tag_written[tag]; i++)
          tag = (tag + 1) % 64;
        if (tag_written[tag])
          flush(rename_tail - 7'(back), tag, targets[$urandom_range(2)]);
      end
      if ($urandom_range(99) < random_branch_percent && !br_valid && !flush_valid)
        branch(targets[$urandom_range(2)]);
    endfunction

    static function void background();
      if (loop_running)
        loop_step();
      if (loop_branches && !br_valid && !flush_valid)
        branch(STEADY_TARGET);
      if (random_running)
        random_cycle();
    endfunction

    static task issue_and_wait(int i, int cycles, output int serial);
      serial = loop_issue(i);
      idle(cycles);
    endtask

    static function logic [47:0] pc_in_lht_bank(int bank);
      logic [47:0] pc;
      do
        pc = random_pc();
      while (lht_bank_of(pc, STEADY_HISTORY) != 3'(bank));
      return pc;
    endfunction

    // Period-two loads whose LHT banks, and the APT banks of both delta states,
    // are all distinct, so that they never meet at a bank.
    // Loads whose LHT banks, and the APT banks of both their delta states,
    // are all distinct, so that they never meet at a bank. With pairs set the
    // pattern repeats each address twice (A A B B), else it alternates (A B).
    static task conflict_free_loads(int count, bit pairs, output logic [47:0] pc [8],
                                    output logic [11:0] stride [8]);
      bit         used [16];
      bit         found;
      logic [3:0] bank_plus;
      logic [3:0] bank_minus;
      for (int j = 0; j < count; j++)
        pc[j] = pc_in_lht_bank(j);
      found = 1'b0;
      for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
        for (int b = 0; b < 16; b++)
          used[b] = 1'b0;
        found = 1'b1;
        for (int j = 0; j < count && found; j++) begin
          bit ok;
          ok = 1'b0;
          for (int tries = 0; tries < 100 && !ok; tries++) begin
            stride[j] = 12'($urandom_range(4095, 1));
            if (pairs) begin
              bank_plus = apt_bank_of(pc[j], STEADY_HISTORY, 12'd0, stride[j], 12'd0);
              bank_minus = apt_bank_of(pc[j], STEADY_HISTORY, 12'd0, -stride[j], 12'd0);
            end else begin
              bank_plus = apt_bank_of(pc[j], STEADY_HISTORY, stride[j], -stride[j], stride[j]);
              bank_minus = apt_bank_of(pc[j], STEADY_HISTORY, -stride[j], stride[j], -stride[j]);
            end
            ok = bank_plus != bank_minus && !used[bank_plus] && !used[bank_minus];
          end
          if (ok) begin
            used[bank_plus] = 1'b1;
            used[bank_minus] = 1'b1;
          end else begin
            found = 1'b0;
          end
        end
      end
      expect_true(found, "no conflict-free set of loads found");
    endtask

    // WORKLOAD
    static task test_workload();
      logic [47:0] pc [8];
      logic [11:0] stride [8];
      logic [31:0] lookups_start;
      logic [31:0] lookups_end;
      logic [31:0] drops_start;
      logic [31:0] drops_end;
      int          lookups_cycle_start;
      int          lookups_cycle_end;
      int          start_cycle;
      int          span;
      int          probes_start;
      int          checks_start;
      int          hits_start;
      int          trainings_start;
      real         start_ns;

      startup();
      steady_history();
      conflict_free_loads(8, 1'b1, pc, stride);
      loop_clear();
      for (int j = 0; j < 8; j++) begin
        void'(loop_add(j % 4, pc[j], 45'h10_0000 * 45'(j + 1) + 45'h40, 2, 45'(stride[j]), 2, j / 4, 12, 14));
        loop_load[j].step = 2;
        loop_load[j].occurrence = workload_phase;
      end
      loop_running = 1'b1;
      loop_branches = 1'b1;
      idle(400);

      read_counter(LOOKUPS, lookups_start);
      lookups_cycle_start = cycle;
      read_counter(TRAIN_DROPS, drops_start);
      start_cycle = cycle;
      start_ns = $realtime;
      probes_start = port_probes;
      checks_start = port_checks;
      hits_start = port_hits;
      trainings_start = port_trainings;
      longest_alloc_to_probe = 0;
      shortest_alloc_to_probe = 1000;
      agu_latency_longest = 0;
      agu_latency_shortest = 1000;
      idle(1200);
      read_counter(LOOKUPS, lookups_end);
      lookups_cycle_end = cycle;
      read_counter(TRAIN_DROPS, drops_end);
      span = cycle - start_cycle;

      $display("FIGURE lookups_per_100_cycles %0d",
               ((lookups_end - lookups_start) * 100 + (lookups_cycle_end - lookups_cycle_start) / 2) /
               (lookups_cycle_end - lookups_cycle_start));
      $display("FIGURE probes_per_100_cycles %0d", ((port_probes - probes_start) * 100 + span / 2) / span);
      $display("FIGURE agu_checks_per_100_cycles %0d", ((port_checks - checks_start) * 100 + span / 2) / span);
      $display("FIGURE hits_per_100_cycles %0d", ((port_hits - hits_start) * 100 + span / 2) / span);
      $display("FIGURE train_drops_per_100_trainings %0d",
               ((drops_end - drops_start) * 100 + (port_trainings - trainings_start) / 2) /
               (port_trainings - trainings_start));
      $display("FIGURE alloc_to_probe_cycles %0d", longest_alloc_to_probe);
      $display("FIGURE agu_latency_cycles %0d", agu_latency_longest);
      $display("FIGURE cycles %0d", span);
      $display("FIGURE workload_from_ns %0d", int'(start_ns));
      $display("FIGURE workload_to_ns %0d", int'($realtime));
      expect_true(shortest_alloc_to_probe == 7 && longest_alloc_to_probe == 7,
                  $sformatf("allocation to probe took %0d to %0d cycles, expected 7",
                            shortest_alloc_to_probe, longest_alloc_to_probe));
      expect_true(agu_latency_shortest == 2 && agu_latency_longest == 2,
                  $sformatf("AGU check to forward took %0d to %0d cycles, expected 2",
                            agu_latency_shortest, agu_latency_longest));
      expect_true(port_probes - probes_start > 0, "the workload made no probes");
      loop_running = 1'b0;
      loop_branches = 1'b0;
      drain();
    endtask

    // IDLE
    static task test_idle();
      startup();
      idle(16);
      $display("FIGURE idle_from_ns %0d", int'($realtime));
      idle(2000);
      $display("FIGURE idle_to_ns %0d", int'($realtime));
    endtask

    // FLUSH
    static task test_flush();
      int          x;
      int          serial;
      int          early;
      int          second;
      logic [31:0] lookups_before;
      logic [31:0] lookups_after;
      logic [6:0]  lq;
      logic [31:0] count_before;
      logic [31:0] count_after;

      startup();
      steady_history();
      loop_clear();
      x = loop_add(1, random_pc(), 45'h0_0123_4560, 1, 45'd0, 24, 0);
      loop_running = 1'b1;
      idle(24 * 10 - 2);
      loop_running = 1'b0;
      expect_true(loop_load[x].first_probe == 8,
                  $sformatf("constant-address load first probed at occurrence %0d, expected 8",
                            loop_load[x].first_probe));
      idle(30);

      // flush from the cycle before the allocation up to cycle 8 after it
      read_counter(FLUSH_KILLS, count_before);
      for (int c = -1; c <= 8; c++) begin
        if (c == -1) begin
          restore_steady(rename_tail);
          tick();
        end
        serial = loop_issue(x);
        lq = last_alloc_lq;
        if (c == 0)
          restore_steady(lq);
        tick();
        for (int k = 1; k <= 8; k++) begin
          if (k == c)
            restore_steady(lq);
          tick();
        end
        idle(24);
        expect_true(was_probed(serial) == (c >= 6),
                    $sformatf("flush %0d cycles after the allocation: probe %0d, expected %0d",
                              c, was_probed(serial), c >= 6));
      end
      read_counter(FLUSH_KILLS, count_after);
      expect_true(count_after - count_before == 8, $sformatf("FLUSH_KILLS rose by %0d, expected 8", count_after - count_before));
      issue_and_wait(x, 30, serial);
      expect_true(was_probed(serial) && was_hit(serial), "load not predicted after the flushes");

      // flush of zero loads with the load in E3
      read_counter(FLUSH_KILLS, count_before);
      serial = loop_issue(x);
      idle(3);
      restore_steady(rename_tail);
      idle(30);
      read_counter(FLUSH_KILLS, count_after);
      expect_true(was_probed(serial) && was_hit(serial), "flush of zero loads stopped a load in flight");
      expect_true(count_after == count_before, "flush of zero loads counted kills");

      // branch and flush in one cycle: the branch is ignored
      restore_steady(rename_tail);
      branch(4'h5, 16);
      idle(2);
      issue_and_wait(x, 30, serial);
      expect_true(was_probed(serial), "branch in the flush cycle changed the history");

      // branch in the cycle after a flush shifts into the restored history
      branch(4'h5, 30);
      idle(3);
      restore_steady(rename_tail);
      tick();
      branch(4'h3, 20);
      idle(6);
      issue_and_wait(x, 30, serial);
      expect_true(!was_probed(serial), "branch after a flush was not applied");
      flush(rename_tail, 20, STEADY_TARGET);
      idle(2);
      issue_and_wait(x, 30, serial);
      expect_true(was_probed(serial), "checkpoint of the branch after a flush does not hold the restored history");

      // allocations in the two cycles of a restore get no lane
      read_counter(LANE_DROPS, count_before);
      read_counter(LOOKUPS, lookups_before);
      restore_steady(rename_tail);
      early = loop_issue(x);
      tick();
      second = loop_issue(x);
      tick();
      serial = loop_issue(x);
      idle(30);
      read_counter(LANE_DROPS, count_after);
      read_counter(LOOKUPS, lookups_after);
      expect_true(!was_probed(early) && !was_probed(second), "allocation in a flush restore was predicted");
      expect_true(was_probed(serial), "allocation two cycles after a flush was not predicted");
      expect_true(count_after - count_before == 2 && lookups_after - lookups_before == 1,
                  $sformatf("allocations around a flush: %0d lane drops and %0d lookups, expected 2 and 1",
                            count_after - count_before, lookups_after - lookups_before));

      // the same around a flush that kills a load
      read_counter(LANE_DROPS, count_before);
      read_counter(LOOKUPS, lookups_before);
      serial = loop_issue(x);
      lq = last_alloc_lq;
      tick();
      early = loop_issue(x);
      restore_steady(lq);
      tick();
      second = loop_issue(x);
      tick();
      serial = loop_issue(x);
      idle(30);
      read_counter(LANE_DROPS, count_after);
      read_counter(LOOKUPS, lookups_after);
      expect_true(count_after - count_before == 2 && lookups_after - lookups_before == 2,
                  $sformatf("allocations around a killing flush: %0d lane drops and %0d lookups, expected 2 and 2",
                            count_after - count_before, lookups_after - lookups_before));

      // random traffic with frequent flushes
      random_pool();
      random_flush_percent = 6;
      random_running = 1'b1;
      idle(1500);
      random_running = 1'b0;
      drain();
    endtask

    // BANK CONFLICTS AND PROBES
    static task test_conflict();
      logic [47:0] pc [8];
      logic [11:0] stride [8];
      logic [47:0] pc_a;
      logic [47:0] pc_b;
      logic [47:0] pc_d;
      logic [47:0] pc_e;
      logic [31:0] count_before;
      logic [31:0] count_after;
      int          d;
      int          e;
      int          serial [8];
      int          group [4];
      int          lanes_granted [4];
      int          first_lane;
      int          previous_first;
      logic [44:0] x_addr;
      logic [47:0] x_pc;
      logic [2:0]  x_bank;

      startup();
      steady_history();
      loop_clear();
      x_addr = 45'h0_0777_0100;
      x_pc = random_pc();
      x_bank = lht_bank_of(x_pc, STEADY_HISTORY);
      void'(loop_add(0, x_pc, x_addr, 1, 45'd0, 24, 0));
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      loop_clear();

      // one load on two ports shares both reads
      read_counter(BANK_DROPS, count_before);
      serial[0] = alloc_load(0, x_pc, x_addr, 12, 14);
      serial[1] = alloc_load(1, x_pc, x_addr, 12, 14);
      idle(30);
      read_counter(BANK_DROPS, count_after);
      expect_true(was_probed(serial[0]) && was_probed(serial[1]) && count_after == count_before,
                  "two lanes with one row did not share the reads");

      // two rows of one LHT bank: the higher lane is dropped
      pc_a = pc_in_lht_bank(5);
      do
        pc_b = pc_in_lht_bank(5);
      while (lht_row_of(pc_b, STEADY_HISTORY) == lht_row_of(pc_a, STEADY_HISTORY));
      read_counter(BANK_DROPS, count_before);
      serial[0] = alloc_load(0, pc_a, 45'h1000, 12, 14);
      serial[1] = alloc_load(2, pc_b, 45'h2000, 12, 14);
      idle(30);
      read_counter(BANK_DROPS, count_after);
      expect_true(count_after - count_before == 1, $sformatf("LHT bank conflict counted %0d drops, expected 1", count_after - count_before));

      // two rows of one APT bank: constant-address loads share the APT bank,
      // and PC bits 1:0 give them different rows
      pc_d = pc_in_lht_bank(1);
      do
        pc_e = pc_in_lht_bank(2) | 48'h1;
      while (lht_bank_of(pc_e, STEADY_HISTORY) != 3'd2);
      d = loop_add(0, pc_d, 45'h3000, 1, 45'd0, 24, 0);
      e = loop_add(1, pc_e, 45'h4000, 1, 45'd0, 24, 12);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      read_counter(BANK_DROPS, count_before);
      serial[0] = loop_issue(d);
      serial[1] = loop_issue(e);
      idle(30);
      read_counter(BANK_DROPS, count_after);
      expect_true(count_after - count_before == 1, $sformatf("APT bank conflict counted %0d drops, expected 1", count_after - count_before));
      expect_true(was_probed(serial[0]) && !was_probed(serial[1]), "APT bank conflict: wrong lane kept");
      loop_clear();

      // four candidates in one cycle, then three
      conflict_free_loads(4, 1'b0, pc, stride);
      for (int j = 0; j < 4; j++)
        group[j] = loop_add(j, pc[j], 45'h20_0000 * 45'(j + 1), 2, 45'(stride[j]), 24, 0);
      loop_running = 1'b1;
      idle(24 * 14);
      loop_running = 1'b0;
      idle(30);
      previous_first = -1;
      for (int round = 0; round < 4; round++) begin
        read_counter(PROBE_DROPS, count_before);
        for (int j = 0; j < 4; j++)
          serial[j] = loop_issue(group[j]);
        idle(30);
        read_counter(PROBE_DROPS, count_after);
        first_lane = -1;
        for (int j = 0; j < 4; j++)
          if (was_probed(serial[j]) && probe_port_of[serial[j]] == 0)
            first_lane = j;
        expect_true(first_lane >= 0 && was_probed(serial[(first_lane + 1) % 4]) &&
                    probe_port_of[serial[(first_lane + 1) % 4]] == 1 &&
                    !was_probed(serial[(first_lane + 2) % 4]) && !was_probed(serial[(first_lane + 3) % 4]),
                    "four candidates: grants are not two neighbouring lanes from the pointer");
        expect_true(previous_first < 0 || first_lane == (previous_first + 2) % 4,
                    "four candidates: pointer did not move past the last grant");
        expect_true(count_after - count_before == 2, $sformatf("four candidates counted %0d probe drops, expected 2", count_after - count_before));
        previous_first = first_lane;
      end
      for (int j = 0; j < 4; j++)
        lanes_granted[j] = 0;
      for (int round = 0; round < 3; round++) begin
        for (int j = 0; j < 3; j++)
          serial[j] = loop_issue(group[j]);
        idle(30);
        for (int j = 0; j < 3; j++)
          if (was_probed(serial[j]))
            lanes_granted[j]++;
      end
      expect_true(lanes_granted[0] == 2 && lanes_granted[1] == 2 && lanes_granted[2] == 2,
                  "three candidates: rotation is not fair over three rounds");

      // ready low for one cycle on probe port 0
      read_counter(PROBE_DROPS, count_before);
      for (int j = 0; j < 4; j++)
        serial[j] = loop_issue(group[j]);
      idle(7);
      ready_directed = 1'b1;
      probe_req_ready = 2'b10;
      tick();
      ready_directed = 1'b0;
      idle(25);
      read_counter(PROBE_DROPS, count_after);
      expect_true(count_after - count_before == 3, $sformatf("ready low counted %0d probe drops, expected 3", count_after - count_before));
      for (int j = 0; j < 4; j++)
        if (was_probed(serial[j]))
          expect_true(probe_port_of[serial[j]] == 1 && was_hit(serial[j]), "ready low: accepted probe not forwarded");
      loop_clear();

      // constant-address loads share an APT row, so the load is trained again
      void'(loop_add(0, x_pc, x_addr, 1, 45'd0, 24, 0));
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      loop_clear();

      // back-to-back probes and responses on one pipe
      for (int k = 0; k < 6; k++) begin
        serial[k] = alloc_load(0, x_pc, x_addr, 12, 14);
        tick();
      end
      idle(30);
      for (int k = 0; k < 6; k++)
        expect_true(was_probed(serial[k]) && was_hit(serial[k]) &&
                    probe_cycle_of[serial[k]] == probe_cycle_of[serial[0]] + k,
                    $sformatf("back-to-back load %0d on one pipe not probed and forwarded", k));

      // LQ indices 64 apart on one pipe
      drain();
      serial[0] = alloc_load(3, x_pc, x_addr, 30, 40);
      tick();
      for (int c = 1; c <= 16; c++) begin
        for (int p = 0; p < 4; p++)
          if (c < 16 || p < 3)
            void'(alloc_load(p, pc_in_lht_bank((int'(x_bank) + 1 + p) % 8), 45'h5000 + 45'(c), 0, 20));
        if (c == 16)
          serial[1] = alloc_load(3, x_pc, x_addr, 12, 14);
        tick();
      end
      idle(40);
      expect_true(was_probed(serial[0]) && was_probed(serial[1]), "loads 64 apart not both probed");
      expect_true(!was_hit(serial[0]), "check of an LQ index 64 below the row's owner was forwarded");
      expect_true(was_hit(serial[1]), "load 64 above an earlier one not forwarded");

      // probe data and AGU check on one row around the same edge
      for (int delay = 11; delay <= 13; delay++) begin
        serial[0] = alloc_load(2, x_pc, x_addr, delay, 20);
        idle(30);
        expect_true(was_hit(serial[0]) == (delay >= 12),
                    $sformatf("AGU check %0d cycles after allocation: hit %0d", delay, was_hit(serial[0])));
      end
      drain();
    endtask

    // AXI
    static function logic [31:0] reset_value(logic [11:0] addr);
      case (addr)
        12'h000: return 32'h0000_0007;
        12'h004: return 32'h0000_0203;
        12'h00C: return 32'h4C41_0004;
        default: return 32'h0000_0000;
      endcase
    endfunction

    static task expect_read(logic [11:0] addr, logic [31:0] expected, logic [1:0] resp, string what);
      logic [31:0] value;
      axi_read(addr, value);
      expect_true(value == expected && read_resp_log[$] == resp,
                  $sformatf("%s: read %h gave %h resp %0d, expected %h resp %0d",
                            what, addr, value, read_resp_log[$], expected, resp));
    endtask

    static task test_axi();
      logic [47:0] x_pc;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] expected_ctrl;
      logic [31:0] expected_threshold;
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [11:0] unmapped [8];
      logic [47:0] queue_pc [4];
      int          reads;
      int          x;
      int          full_queue_at_start;
      int          previous_count;

      startup();
      for (int a = 0; a <= 12'h030; a += 4)
        expect_read(12'(a), reset_value(12'(a)), 2'b00, "reset value");

      // handshake orders, channel gaps and response delays
      expected_ctrl = 32'h7;
      for (int order = 0; order < 3; order++)
        for (int gap = 0; gap < 3; gap++)
          for (int delay = 0; delay < 3; delay += 2) begin
            data = $urandom;
            axi_write_start(12'h000, data, 4'hF, order, gap, 0, delay);
            axi_wait();
            expect_true(write_resp_log[$] == 2'b00, "write to CTRL not OKAY");
            expected_ctrl = {29'd0, data[2:0]};
            axi_read_start(12'h000, 0, delay);
            axi_wait();
            expect_true(read_data_log[$] == expected_ctrl,
                        $sformatf("CTRL reads %h after writing %h (order %0d gap %0d)",
                                  read_data_log[$], data, order, gap));
          end

      // byte strobes
      expected_threshold = 32'h0203;
      for (int strb = 0; strb < 16; strb++) begin
        data = $urandom;
        axi_write(12'h004, data, 4'(strb), strb % 3, strb % 2);
        if (strb[0])
          expected_threshold[2:0] = data[2:0];
        if (strb[1])
          expected_threshold[10:8] = data[10:8];
        expect_read(12'h004, expected_threshold, 2'b00, $sformatf("THRESHOLD after strobe %h", strb));
      end

      // unmapped and read-only addresses
      unmapped[0] = 12'h034;
      unmapped[1] = 12'h038;
      unmapped[2] = 12'h100;
      unmapped[3] = 12'hFFC;
      unmapped[4] = 12'h001;
      unmapped[5] = 12'h002;
      unmapped[6] = 12'h007;
      unmapped[7] = 12'h800;
      for (int i = 0; i < 8; i++) begin
        axi_write(unmapped[i], 32'h0, 4'hF, i % 3);
        expect_true(write_resp_log[$] == 2'b10, $sformatf("write to %h not SLVERR", unmapped[i]));
        axi_read(unmapped[i], value);
        expect_true(read_resp_log[$] == 2'b10, $sformatf("read of %h not SLVERR", unmapped[i]));
      end
      expect_read(12'h000, expected_ctrl, 2'b00, "CTRL after unmapped writes");
      expect_read(12'h004, expected_threshold, 2'b00, "THRESHOLD after unmapped writes");
      for (int a = 12'h00C; a <= 12'h030; a += 4) begin
        axi_write(12'(a), 32'hFFFF_FFFF);
        expect_true(write_resp_log[$] == 2'b00, "write to a read-only register not OKAY");
        expect_read(12'(a), reset_value(12'(a)), 2'b00, "read-only register after a write");
      end

      // write and read of one register at one edge
      axi_write_start(12'h000, 32'h3);
      axi_read_start(12'h000, 1);
      axi_wait();
      expect_true(read_data_log[$] == expected_ctrl, "read at the edge of a write did not return the old value");
      expect_read(12'h000, 32'h3, 2'b00, "read after a write");
      axi_write_start(12'h004, 32'h0000_0102);
      axi_read_start(12'h004, 1, 2);
      axi_wait();
      expect_true(read_data_log[$] == expected_threshold, "read at the edge of a write did not return the old value");
      expect_read(12'h004, 32'h0102, 2'b00, "read after a write");
      axi_write(12'h000, 32'h7);
      axi_write(12'h004, 32'h0203, 4'h3, 2, 1);

      // invalidate walk, busy bit and a write while busy
      steady_history();
      loop_clear();
      x_pc = random_pc();
      x = loop_add(1, x_pc, 45'h0_0444_0000, 1, 45'd0, 24, 0);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      loop_clear();
      void'(loop_add(0, random_pc(), 45'h0_0555_0000, 1, 45'd0, 1, 0, 0, 6));
      loop_running = 1'b1;
      idle(10);
      read_counter(LANE_DROPS, count_before);
      axi_write(12'h008, 32'h1);
      expect_read(12'h008, 32'h1, 2'b00, "INVALIDATE busy after the write");
      axi_write(12'h008, 32'h1);
      reads = 0;
      do begin
        axi_read(12'h008, value);
        reads++;
      end while (value[0] && reads < 100);
      expect_true(!value[0], "INVALIDATE busy never cleared");
      idle(10);
      read_counter(LANE_DROPS, count_after);
      expect_true(count_after - count_before == 256, $sformatf("walk dropped %0d allocations, expected 256", count_after - count_before));
      loop_running = 1'b0;
      drain();
      loop_clear();
      x = loop_add(1, x_pc, 45'h0_0444_0000, 1, 45'd0, 24, 0);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      expect_true(loop_load[x].first_probe == 8,
                  $sformatf("after the walk the load first probed at occurrence %0d, expected 8",
                            loop_load[x].first_probe));
      drain();

      // walk started with full write queues of LHT bank 6
      loop_clear();
      for (int j = 0; j < 4; j++) begin
        // PC bits 1:0 give the four constant-address loads four APT rows
        do
          queue_pc[j] = pc_in_lht_bank(6) | 48'(j);
        while (j > 0 && lht_row_of(queue_pc[j], STEADY_HISTORY) == lht_row_of(queue_pc[j - 1], STEADY_HISTORY));
        void'(loop_add(0, queue_pc[j], 45'h0_0600_0000 + 45'(j * 64), 1, 45'd0, 24, 6 * j));
      end
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      loop_clear();
      axi_write_start(12'h008, 32'h1, 4'hF, 0, 0, 20);
      full_queue_at_start = -1;
      previous_count = 0;
      for (int k = 0; k < 120 && full_queue_at_start < 0; k++) begin
        for (int p = 0; p < 4; p++)
          void'(alloc_load(p, queue_pc[(k + p) % 4], 45'h0_0600_0000 + 45'(((k + p) % 4) * 64), 0, 2));
        previous_count = model.queue_count[6];
        tick();
        if (model.walk_active)
          full_queue_at_start = previous_count;
      end
      expect_true(full_queue_at_start == 2,
                  $sformatf("LHT bank 6 held %0d queue entries at the walk's first edge, expected 2",
                            full_queue_at_start));
      axi_wait();
      wait_walk();
      drain();
      for (int j = 0; j < 4; j++)
        void'(loop_add(j, queue_pc[j], 45'h0_0600_0000 + 45'(j * 64), 1, 45'd0, 24, 6 * j));
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      for (int j = 0; j < 4; j++)
        expect_true(loop_load[j].first_probe == 8,
                    $sformatf("after a walk with full queues load %0d first probed at occurrence %0d, expected 8",
                              j, loop_load[j].first_probe));
      drain();
    endtask

    // RESETS
    // An allocation, a check, a training and probe data in the first cycle
    // after a core reset ends, and an AXI read queued for the first AXI cycle.
    static task access_after_reset();
      void'(alloc_load(0, random_pc(), 45'h0_0001_0000, 0, 20));
      agu_valid[1] = 1'b1;
      agu_addr[45 +: 45] = 45'h0_0001_0000;
      agu_lqid[7 +: 7] = 7'd1;
      train_valid[2] = 1'b1;
      train_lqid[14 +: 7] = 7'd0;
      train_addr[90 +: 45] = 45'h0_0001_0000;
      train_pc[80 +: 40] = 40'h12_3456;
      probe_rsp_valid[0] = 1'b1;
      probe_rsp_lqid[6:0] = 7'd0;
      probe_rsp_data[63:0] = 64'h0123_4567_89AB_CDEF;
    endtask

    static task core_reset_now(int low_cycles);
      rst_n = 1'b0;
      idle(low_cycles);
      rst_n = 1'b1;
      idle(2);
      forget_loads();
      loop_start = cycle;
      access_after_reset();
    endtask

    static task both_resets_now();
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      idle(4);
      rst_n = 1'b1;
      idle(2);
      forget_loads();
      loop_start = cycle;
      access_after_reset();
      idle(2);
      axi_rst_n = 1'b1;
      axi_read_start(12'h014);
    endtask

    static task axi_reset_now();
      axi_rst_n = 1'b0;
      idle(8);
      axi_rst_n = 1'b1;
    endtask

    static task test_reset();
      logic [31:0] count_before;
      logic [31:0] count_after;
      int          x;
      int          abandoned;

      startup(1'b1);
      loop_clear();
      x = loop_add(0, random_pc() | 48'h0C00_0000_0002, 45'h0_0321_0000, 1, 45'd0, 24, 0);
      random_pool();
      random_branch_percent = 0;
      random_flush_percent = 0;
      random_alloc_percent = 30;
      loop_branches = 1'b1;
      loop_running = 1'b1;
      random_running = 1'b1;
      idle(24 * 14);
      expect_true(loop_load[x].first_probe > 0, "load not predicted before the resets");

      // core reset alone in mid-traffic; the AXI side keeps its settings
      axi_write(12'h004, 32'h0000_0303);
      core_reset_now(4);
      idle(2);
      expect_read(12'h004, 32'h0303, 2'b00, "THRESHOLD after a core reset");
      axi_write(12'h004, 32'h0000_0203);
      wait_walk();
      loop_load[x].first_probe = -1;
      loop_load[x].occurrence = 0;
      idle(24 * 12);
      expect_true(loop_load[x].first_probe > 0, "load not predicted again after a core reset");

      // counter read while the core is in reset
      rst_n = 1'b0;
      idle(6);
      axi_read_start(12'h010);
      axi_read_start(12'h014);
      idle(12);
      rst_n = 1'b1;
      axi_wait(1'b1);
      expect_true(read_data_log[$] == 32'd0 && read_data_log[$ - 1] == 32'd0, "counter read during the core reset not 0");
      idle(2);
      forget_loads();
      access_after_reset();
      wait_walk();

      // AXI reset alone in each cycle of a write and of a read transfer
      abandoned = transfers_abandoned;
      for (int k = 0; k < 10; k++) begin
        axi_write_start(12'h000, 32'h1, 4'hF, k % 3, k % 2, 0, 2);
        idle(k);
        axi_reset_now();
        axi_read_start(12'h000);
        axi_wait(1'b1);
        expect_true(read_data_log[$] == 32'h7, "CTRL after an AXI reset is not its reset value");
      end
      for (int k = 0; k < 8; k++) begin
        axi_read_start(12'h010, 0, 2);
        idle(k);
        axi_reset_now();
        axi_read_start(12'h004);
        axi_wait(1'b1);
        expect_true(read_data_log[$] == 32'h203, "THRESHOLD after an AXI reset is not its reset value");
      end
      expect_true(transfers_abandoned > abandoned, "no AXI transfer was cut by a reset");

      // AXI reset around an invalidate: before the core sees it, and during the walk
      for (int k = 0; k < 6; k++) begin
        axi_write_start(12'h008, 32'h1);
        idle(2 * k);
        axi_reset_now();
        idle(4);
        expect_read(12'h008, 32'h0, 2'b00, "INVALIDATE busy after an AXI reset");
        wait_walk();
      end

      // walk length when the AXI reset withdraws the request during the walk
      random_running = 1'b0;
      loop_running = 1'b0;
      drain();
      loop_clear();
      void'(loop_add(3, random_pc(), 45'h0_0777_0000, 1, 45'd0, 1, 0, 0, 6));
      loop_running = 1'b1;
      idle(4);
      read_counter(LANE_DROPS, count_before);
      axi_write(12'h008, 32'h1);
      idle(40);
      axi_reset_now();
      expect_read(12'h008, 32'h0, 2'b00, "INVALIDATE busy after an AXI reset during a walk");
      idle(260);
      read_counter(LANE_DROPS, count_after);
      expect_true(count_after - count_before == 256, $sformatf("walk cut by an AXI reset dropped %0d allocations, expected 256",
                                                  count_after - count_before));

      // core reset during an AXI walk: the reset's walk serves the request
      axi_write(12'h008, 32'h1);
      idle(30);
      core_reset_now(4);
      idle(4);
      expect_read(12'h008, 32'h1, 2'b00, "INVALIDATE busy during the walk after a core reset");
      wait_walk();
      idle(6);
      expect_read(12'h008, 32'h0, 2'b00, "INVALIDATE busy after the reset's walk");

      // core reset after a walk, and an AXI walk right after a core reset
      axi_write(12'h008, 32'h1);
      wait_walk();
      idle(8);
      core_reset_now(4);
      axi_write_start(12'h008, 32'h1);
      wait_walk();
      idle(20);
      wait_walk();
      idle(6);
      expect_read(12'h008, 32'h0, 2'b00, "INVALIDATE busy after two walks");

      // both resets together in mid-traffic
      loop_clear();
      x = loop_add(0, random_pc() | 48'h0C00_0000_0002, 45'h0_0321_0000, 1, 45'd0, 24, 0);
      random_running = 1'b1;
      idle(200);
      both_resets_now();
      axi_wait(1'b1);
      wait_walk();
      idle(24 * 12);

      // Reset release in both modes. In functional mode the core leaves reset at the second
      // edge that samples rst_n high, and in test mode, with the synchronizers bypassed, at the
      // last edge that samples it low. Of 300 allocations from the release on, the walk drops
      // 256 in both modes, and two fall into the reset in functional mode only.
      random_running = 1'b0;
      loop_running = 1'b0;
      drain();
      for (int mode = 0; mode < 2; mode++) begin
        logic [31:0] lookups;
        string       name;
        name = mode ? "test" : "functional";
        test_mode = mode[0];
        loop_clear();
        void'(loop_add(2, random_pc(), 45'h0_0888_0000, 1, 45'd0, 1, 0, 0, 6));
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        forget_loads();
        loop_start = cycle;
        loop_running = 1'b1;
        idle(300);
        loop_running = 1'b0;
        read_counter(LOOKUPS, lookups);
        read_counter(LANE_DROPS, count_after);
        expect_true(count_after == 256 && lookups == (mode ? 44 : 42),
                    $sformatf("%s mode: 300 allocations from the reset release gave %0d lane drops and %0d lookups, expected 256 and %0d",
                              name, count_after, lookups, mode ? 44 : 42));
        drain();
      end

      // test mode in mid-traffic, where the model takes each reset from the first edge that
      // samples its pin low
      loop_clear();
      x = loop_add(0, random_pc() | 48'h0C00_0000_0002, 45'h0_0321_0000, 1, 45'd0, 24, 0);
      loop_running = 1'b1;
      random_running = 1'b1;
      idle(200);
      core_reset_now(4);
      wait_walk();
      loop_load[x].first_probe = -1;
      loop_load[x].occurrence = 0;
      idle(24 * 12);
      expect_true(loop_load[x].first_probe > 0, "load not predicted again after a core reset in test mode");
      for (int k = 0; k < 6; k++) begin
        axi_write_start(12'h000, 32'h1, 4'hF, k % 3, k % 2, 0, 2);
        idle(k);
        axi_reset_now();
        axi_read_start(12'h000);
        axi_wait(1'b1);
        expect_true(read_data_log[$] == 32'h7, "CTRL after an AXI reset in test mode is not its reset value");
      end
      both_resets_now();
      axi_wait(1'b1);
      wait_walk();
      idle(24 * 4);
      test_mode = 1'b0;
      idle(24 * 4);
      random_running = 1'b0;
      loop_running = 1'b0;
      loop_branches = 1'b0;
      drain();
    endtask

    // DESIGN-REVIEW CASES
    static task test_review();
      int          x;
      int          p;
      int          q;
      int          serial;
      logic [47:0] pc;
      logic [44:0] base;
      logic [11:0] stride;
      logic [11:0] index [3];
      logic [44:0] address [3];

      startup();
      steady_history();

      // training after several branches trains the row of the lookup
      loop_clear();
      pc = random_pc();
      for (int occurrence = 0; occurrence < 10; occurrence++) begin
        serial = alloc_load(2, pc, 45'h0_0aaa_0000, 12, 14, -1);
        tick();
        for (int b = 0; b < 5; b++) begin
          branch(4'(b + 1));
          tick();
        end
        idle(14);
        restore_steady(rename_tail);
        idle(20);
        if (occurrence == 7)
          expect_true(was_probed(serial) && was_hit(serial),
                      "load trained after five branches not predicted at occurrence 8");
        if (occurrence < 7)
          expect_true(!was_probed(serial), "load predicted before its tables were trained");
      end

      // a repeating address pattern of period three probes from occurrence 14
      do begin
        pc = random_pc();
        base = 45'h0_0bbb_0000;
        stride = 12'($urandom_range(4095, 1));
        for (int k = 0; k < 3; k++)
          address[k] = base + 45'(k) * 45'(stride);
        for (int k = 0; k < 3; k++) begin
          logic [11:0] d1;
          logic [11:0] d2;
          logic [11:0] d3;
          d1 = address[k][11:0] - address[(k + 2) % 3][11:0];
          d2 = address[(k + 2) % 3][11:0] - address[(k + 1) % 3][11:0];
          d3 = address[(k + 1) % 3][11:0] - address[k][11:0];
          index[k] = apt_index(d1, d2, d3, context_hash(STEADY_HISTORY, pc));
        end
      end while (index[0] == index[1] || index[1] == index[2] || index[0] == index[2]);
      loop_clear();
      x = loop_add(3, pc, base, 3, 45'(stride), 24, 0);
      loop_running = 1'b1;
      idle(24 * 20);
      loop_running = 1'b0;
      expect_true(loop_load[x].first_probe == 14,
                  $sformatf("period-three pattern first probed at occurrence %0d, expected 14", loop_load[x].first_probe));
      expect_true(loop_load[x].probes == 7 && loop_load[x].hits == 7,
                  $sformatf("period-three pattern: %0d probes and %0d hits in occurrences 14 to 20, expected 7",
                            loop_load[x].probes, loop_load[x].hits));
      drain();

      // single allocation and single AGU check after idle cycles
      loop_clear();
      x = loop_add(0, random_pc(), 45'h0_0ccc_0000, 1, 45'd0, 24, 0, 12, 14);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      drain();
      idle(12);
      loop_load[x].agu_delay = 26;
      p = cycle;
      serial = loop_issue(x);
      idle(40);
      expect_true(was_probed(serial) && probe_cycle_of[serial] == p + 7,
                  "single allocation after idle cycles not probed in cycle 7");
      expect_true(was_hit(serial) && hit_cycle_of[serial] == check_done_of[serial] + 2,
                  "single AGU check after idle cycles not forwarded at edge 2");

      // two constant-address loads in one loop, a branch between them
      pc = random_pc();
      p = 0;
      q = 0;
      for (int occurrence = 0; occurrence < 12; occurrence++) begin
        int serial_p;
        int serial_q;
        restore_steady(rename_tail);
        idle(2);
        serial_p = alloc_load(0, pc, 45'h0_0ddd_0000, 12, 14);
        tick();
        branch(4'h3);
        tick();
        serial_q = alloc_load(1, pc + 48'h40, 45'h0_0eee_0000, 12, 14);
        idle(22);
        if (occurrence >= 7) begin
          if (was_probed(serial_p) && was_hit(serial_p))
            p++;
          if (was_probed(serial_q) && was_hit(serial_q))
            q++;
        end
      end
      expect_true(p == 5 && q == 5, $sformatf("two constant-address loads: %0d and %0d of 5 predicted", p, q));
      restore_steady(rename_tail);
      idle(2);

      // a branch in the cycle after an allocation leaves its APT index unchanged
      loop_clear();
      x = loop_add(2, random_pc(), 45'h0_0fff_0000, 1, 45'd0, 24, 0);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      idle(30);
      serial = loop_issue(x);
      tick();
      branch(4'h5, 51);
      idle(30);
      expect_true(was_probed(serial) && was_hit(serial), "branch after an allocation changed its prediction");
      flush(rename_tail, 51, STEADY_TARGET);
      idle(2);
      issue_and_wait(x, 30, serial);
      expect_true(was_probed(serial), "history not steady after restoring checkpoint 51");

      // flush of zero loads kills nothing
      serial = loop_issue(x);
      idle(2);
      restore_steady(rename_tail);
      idle(30);
      expect_true(was_probed(serial), "flush of zero loads killed a load");
      drain();
    endtask

    // OPEN CASES
    static task test_open();
      int          x;
      int          serial;
      int          ignored;
      int          first;
      int          probes;
      logic [44:0] addr;
      logic [63:0] old_word;

      startup();
      steady_history();
      loop_clear();
      addr = 45'h0_0123_4000;
      x = loop_add(1, random_pc(), addr, 1, 45'd0, 24, 0, 16, 17);
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      drain();

      // a store between the probe and the AGU check: the old word is forwarded
      // and the load/store unit ignores the hit
      for (int when = 9; when <= 14; when += 5) begin
        ignored = stale_hits_ignored;
        old_word = memory_word(addr);
        serial = loop_issue(x);
        idle(when);
        store_word(addr, old_word ^ 64'hFFFF_0000_FFFF_0000 ^ 64'(when));
        idle(30 - when);
        expect_true(was_probed(serial) && was_hit(serial), "load with a store in its window not forwarded");
        expect_true(stale_hits_ignored == ignored + 1, "stale hit not ignored by the load/store unit");
        expect_true(hit_data_of[serial] == old_word, "the forwarded word is not the one read by the probe");
        issue_and_wait(x, 30, serial);
        expect_true(was_hit(serial) && stale_hits_ignored == ignored + 1, "load after the store not forwarded with the new word");
      end
      stored_word.delete();
      drain();

      // a core reset with every port idle clears the tables
      idle(12);
      rst_n = 1'b0;
      idle(4);
      rst_n = 1'b1;
      idle(2);
      forget_loads();
      wait_walk();
      idle(12);
      steady_history();
      loop_load[x].first_probe = -1;
      loop_load[x].occurrence = 0;
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      expect_true(loop_load[x].first_probe == 8,
                  $sformatf("after an idle core reset the load first probed at occurrence %0d, expected 8",
                            loop_load[x].first_probe));
      drain();

      // an invalidate with every port idle clears the tables
      idle(12);
      axi_write(12'h008, 32'h1);
      idle(270);
      expect_read(12'h008, 32'h0, 2'b00, "INVALIDATE busy after an idle walk");
      idle(12);
      loop_load[x].first_probe = -1;
      loop_load[x].occurrence = 0;
      loop_running = 1'b1;
      idle(24 * 9);
      loop_running = 1'b0;
      expect_true(loop_load[x].first_probe == 8,
                  $sformatf("after an idle invalidate the load first probed at occurrence %0d, expected 8",
                            loop_load[x].first_probe));
      drain();

      // single-load loop, one iteration a cycle
      loop_clear();
      x = loop_add(0, random_pc(), 45'h0_0abc_0000, 1, 45'd0, 1, 0, 12, 14);
      loop_running = 1'b1;
      idle(300);
      first = loop_load[x].first_probe;
      probes = loop_load[x].probes;
      idle(200);
      loop_running = 1'b0;
      $display("single-load loop: first probe at occurrence %0d, %0d probes in the last 200 cycles",
               first, loop_load[x].probes - probes);
      expect_true(first > 0 && first < 200, "single-load loop never became confident");
      expect_true(loop_load[x].probes - probes >= 100, "single-load loop probes less than every second cycle");
      drain();
    endtask

    // QUEUE AND RECORD CORNERS
    static task test_corner();
      int          serial;
      int          serial_other;
      logic [47:0] pc;
      logic [47:0] pc_other;
      logic [47:0] pc_third;
      logic [15:0] load_context;

      startup();
      steady_history();

      // a load at LQ index 67 whose context has bit 14 set, on each port
      for (int port = 0; port < 4; port++) begin
        pc = random_pc() | 48'h4000_0000_0000;
        load_context = context_hash(STEADY_HISTORY, pc);
        expect_true(load_context[14], "context bit 14 of the LQ 67 load is clear");
        for (int occurrence = 0; occurrence < 12; occurrence++) begin
          restore_steady(7'd67);
          idle(2);
          serial = alloc_load(port, pc, 45'h0_0567_0000, 12, 14);
          idle(30);
          if (occurrence >= 9)
            expect_true(was_probed(serial), $sformatf("load at LQ index 67 on port %0d not predicted", port));
        end
      end
      drain();

      // two LHT bank 2 loads trained a few cycles apart, so that an update
      // arrives as the other load's entry leaves the queue; they are
      // allocated in separate cycles, since their lookups meet at the bank,
      // and PC bits 1:0 keep their APT entries apart
      for (int spacing = 1; spacing <= 8; spacing++) begin
        pc = pc_in_lht_bank(2);
        do
          pc_other = random_pc() | 48'h2;
        while (lht_bank_of(pc_other, STEADY_HISTORY) != 3'd2 ||
               lht_row_of(pc_other, STEADY_HISTORY) == lht_row_of(pc, STEADY_HISTORY));
        for (int occurrence = 0; occurrence < 10; occurrence++) begin
          restore_steady(rename_tail);
          idle(2);
          serial = alloc_load(0, pc, 45'h0_0a0a_0000, 12, 14);
          tick();
          serial_other = alloc_load(1, pc_other, 45'h0_0b0b_0000, 12, 13 + spacing);
          idle(40);
          if (occurrence >= 8)
            expect_true(was_probed(serial) && was_probed(serial_other),
                        $sformatf("LHT bank 2 loads trained %0d cycles apart not predicted", spacing));
        end
      end
      drain();

      // An APT entry of confidence four hit by a wrong address. The two
      // addresses differ above bit 11, so that both use one APT entry; the
      // pair's trainings merge in the queue of APT bank 9, and the rounds
      // alternate its slots.
      for (int i = 0; i < 16; i++) begin
        branch((i == 3) ? 4'h3 : STEADY_TARGET, 20 + i);
        tick();
      end
      idle(4);
      for (int phase = 0; phase < 2; phase++) begin
        pc = random_pc();
        expect_true(apt_bank_of(pc, model.history, 12'd0, 12'd0, 12'd0) == 4'd9,
                    "constant-address load not in APT bank 9");
        for (int round = 0; round < 3; round++) begin
          for (int k = 0; k < (round == 0 ? 14 : 4) + phase; k++) begin
            void'(alloc_load(2, pc, 45'h0_0c0c_0000, 12, 14));
            idle(30);
          end
          for (int k = 0; k < 4; k++) begin
            void'(alloc_load(2, pc, 45'h0_0d0d_0000, 12, 14));
            idle(30);
          end
          void'(alloc_load(2, pc, 45'h0_0c0c_0000, 12, 14));
          tick();
          void'(alloc_load(2, pc, 45'h0_0d0d_0000, 12, 14));
          idle(30);
        end
      end
      drain();

      // A flush kills the only entry of an LHT bank's queue at the edge at which an update of
      // another row enters it. The new entry must read its own row, which holds the confident
      // entry of its load, and not the row of the killed one.
      restore_steady(rename_tail);
      idle(2);
      for (int bank = 0; bank < 8; bank++) begin
        logic [6:0] lq_kept;
        logic [6:0] lq_killed;

        pc = pc_in_lht_bank(bank);
        do
          pc_other = random_pc();
        while (lht_bank_of(pc_other, STEADY_HISTORY) != 3'(bank) ||
               lht_row_of(pc_other, STEADY_HISTORY) == lht_row_of(pc, STEADY_HISTORY));
        for (int occurrence = 0; occurrence < 10; occurrence++) begin
          serial = alloc_load(0, pc, 45'h0_0e0e_0000, 12, 14);
          idle(30);
        end
        expect_true(was_probed(serial), $sformatf("constant-address load of LHT bank %0d not predicted", bank));

        void'(alloc_load(0, pc, 45'h0_0e0e_0000, 0, 0));
        lq_kept = last_alloc_lq;
        tick();
        void'(alloc_load(1, pc_other, 45'h0_0f0f_0000, 0, 0));
        lq_killed = last_alloc_lq;
        idle(12);
        train_now(0, lq_killed, pc_other, 45'h0_0f0f_0000);
        tick();
        train_now(0, lq_kept, pc, 45'h0_0e0e_0000);
        tick();
        flush(lq_killed, 15, STEADY_TARGET);
        idle(12);
        retire(lq_kept);

        serial = alloc_load(0, pc, 45'h0_0e0e_0000, 12, 14);
        idle(30);
        expect_true(was_probed(serial) && was_hit(serial),
                    $sformatf("load of LHT bank %0d lost its entry to a killed queue entry", bank));
      end
      drain();

      // Two constant-address loads of APT bank 6, trained on consecutive cycles, so that the
      // older entry is written while the younger one holds the other slot. A branch of target
      // C on the steady history moves these loads from APT bank 0 to bank 6.
      branch(4'hC, 40);
      tick();
      pc = random_pc();
      pc_other = random_pc() | 48'h1;
      expect_true(apt_bank_of(pc, model.history, 12'd0, 12'd0, 12'd0) == 4'd6 &&
                  apt_bank_of(pc_other, model.history, 12'd0, 12'd0, 12'd0) == 4'd6,
                  "constant-address loads not in APT bank 6");
      for (int occurrence = 0; occurrence < 12; occurrence++) begin
        serial = alloc_load(0, pc, 45'h0_0a6a_0000, 12, 14);
        tick();
        serial_other = alloc_load(1, pc_other, 45'h0_0b6b_0000, 12, 14);
        idle(30);
        if (occurrence >= 10)
          expect_true(was_probed(serial) && was_probed(serial_other),
                      "APT bank 6 loads trained on consecutive cycles not predicted");
      end
      drain();

      // A merged entry of APT bank 6 is written at the edge at which the next update enters,
      // and a third update takes the freed slot at the following edge. The third entry must
      // start without the pending input of the merged one.
      pc_third = random_pc() | 48'h2;
      for (int round = 0; round < 10; round++) begin
        logic [6:0] lq_first;
        logic [6:0] lq_second;
        logic [6:0] lq_third;

        void'(alloc_load(0, pc, 45'h0_0a6a_0000, 12, 0));
        lq_first = last_alloc_lq;
        tick();
        void'(alloc_load(0, pc_other, 45'h0_0b6b_0000, 12, 0));
        lq_second = last_alloc_lq;
        tick();
        void'(alloc_load(0, pc_third, 45'h0_0c6c_0000, 12, 0));
        lq_third = last_alloc_lq;
        idle(12);
        train_now(0, lq_first, pc, 45'h0_0a6a_0000);
        tick();
        train_now(0, lq_first, pc, 45'h0_0a6a_0000);
        idle(2);
        train_now(0, lq_second, pc_other, 45'h0_0b6b_0000);
        tick();
        train_now(0, lq_third, pc_third, 45'h0_0c6c_0000);
        idle(20);
      end
      serial = alloc_load(0, pc_third, 45'h0_0c6c_0000, 12, 0);
      idle(30);
      expect_true(was_probed(serial) && was_hit(serial), "APT bank 6 load behind a merged entry not predicted");
      drain();

      // A load in every cycle on APT bank 11, whose own updates wait in the queue beside
      // lookups of their row.
      restore_steady(rename_tail);
      idle(2);
      branch(4'h1, 41);
      tick();
      pc = random_pc();
      expect_true(apt_bank_of(pc, model.history, 12'd0, 12'd0, 12'd0) == 4'd11,
                  "constant-address load not in APT bank 11");
      loop_clear();
      void'(loop_add(0, pc, 45'h0_0b1b_0000, 1, 45'd0, 1, 0, 12, 14));
      loop_running = 1'b1;
      idle(300);
      loop_running = 1'b0;
      drain();
      restore_steady(rename_tail);
      idle(2);
    endtask

    // RANDOM
    static task test_random();
      startup(seed[0]);
      if (seed[1])
        axi_write(12'h004, {21'd0, 3'($urandom_range(1)), 5'd0, 3'($urandom_range(1))});
      random_pool();
      ready_percent = 90;
      l1d_miss_percent = 5;
      random_flush_percent = 2;
      random_branch_percent = 10;
      random_alloc_percent = 70;
      random_running = 1'b1;
      for (int c = 0; c < 6000; c++) begin
        if (c % 150 == 75 && axi_idle()) begin
          case ($urandom_range(5))
            0: axi_write_start(12'h000, ($urandom_range(3) == 0) ? $urandom : 32'h7, 4'($urandom_range(15, 1)),
                               $urandom_range(2), $urandom_range(2), 0, $urandom_range(2));
            1, 2: axi_write_start(12'h004, {21'd0, 3'($urandom_range(2)), 5'd0, 3'($urandom_range(3))}, 4'hF,
                                  $urandom_range(2));
            3: axi_read_start(12'(4 * $urandom_range(13)), 0, $urandom_range(3));
            4: axi_read_start(12'h008);
            5: if (c > 2000 && c < 2200) axi_write_start(12'h008, 32'h1);
          endcase
        end
        if (c == 1500)
          core_reset_now(4 + int'($urandom_range(3)));
        if (c == 4000)
          axi_rst_n = 1'b0;
        if (c == 4008)
          axi_rst_n = 1'b1;
        tick();
      end
      random_running = 1'b0;
      axi_wait();
      axi_write(12'h000, 32'h7);
      axi_write(12'h004, 32'h203);
      drain();
      $display("random: %0d allocations, %0d probes, %0d hits, %0d checks", port_allocs, port_probes,
               port_hits, port_checks);
      expect_true(port_probes > 0 && port_hits > 0, "random traffic made no probe or hit");
    endtask

    static task finish_test();
      read_all_registers();
      idle(4);
      for (int c = 0; c < 9; c++)
        $display("counter %03h: dut %0d model %0d", 12'h010 + 12'(4 * c),
                 read_data_log[read_data_log.size() - 9 + c], model.counter[c]);
      $display("checks %0d, hits checked against memory %0d, stale hits ignored %0d, cycles %0d",
               checks, hits_checked, stale_hits_ignored, cycle);
      $display("root clock gates watched %0d, checked %0d times after %0d idle edges, %0d enabled",
               lap_gate_pkg::gates_watched, lap_gate_pkg::gate_checks, lap_gate_pkg::GATE_DRAIN,
               lap_gate_pkg::gate_errors);
      if (gate_check) begin
        expect_true(lap_gate_pkg::gates_watched == lap_gate_pkg::ROOT_GATES,
                    $sformatf("clock-gate check asked for, but %0d of %0d root gates are watched",
                              lap_gate_pkg::gates_watched, lap_gate_pkg::ROOT_GATES));
        expect_true(lap_gate_pkg::gate_checks > 0, "clock-gate check asked for, but no idle cycle was checked");
      end
      if (lap_gate_pkg::gate_errors > 0)
        errors += lap_gate_pkg::gate_errors;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  // CLOCKS
  // axi_clk is clk divided by two, so both rise in the same time step.
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = period_ns / 2.0;
    forever begin
      #((period_ns - high) / 2.0);
      pin_rst_n = rst_n;
      pin_axi_rst_n = axi_rst_n;
      pin_test_mode = test_mode;
      pin_alloc_valid = alloc_valid;
      pin_alloc_pc = alloc_pc;
      pin_alloc_lqid = alloc_lqid;
      pin_br_valid = br_valid;
      pin_br_tag = br_tag;
      pin_br_target = br_target;
      pin_flush_valid = flush_valid;
      pin_flush_tag = flush_tag;
      pin_flush_lqid = flush_lqid;
      pin_flush_target = flush_target;
      pin_probe_req_ready = probe_req_ready;
      pin_probe_rsp_valid = probe_rsp_valid;
      pin_probe_rsp_lqid = probe_rsp_lqid;
      pin_probe_rsp_data = probe_rsp_data;
      pin_agu_valid = agu_valid;
      pin_agu_addr = agu_addr;
      pin_agu_lqid = agu_lqid;
      pin_train_valid = train_valid;
      pin_train_lqid = train_lqid;
      pin_train_addr = train_addr;
      pin_train_pc = train_pc;
      pin_s_axi_awvalid = s_axi_awvalid;
      pin_s_axi_awaddr = s_axi_awaddr;
      pin_s_axi_wvalid = s_axi_wvalid;
      pin_s_axi_wdata = s_axi_wdata;
      pin_s_axi_wstrb = s_axi_wstrb;
      pin_s_axi_bready = s_axi_bready;
      pin_s_axi_arvalid = s_axi_arvalid;
      pin_s_axi_araddr = s_axi_araddr;
      pin_s_axi_rready = s_axi_rready;
      #((period_ns - high) / 2.0);
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // After a short hold the pins turn to the complement of what the edge sampled, and they get
  // their next values only before the next rising edge. Logic that samples a pin at any other
  // time, such as a macro read on the falling edge, then sees a wrong value. The idle and
  // workload runs keep their pins steady, because their activity gives the power figures.
  always @(posedge clk) begin
    #(period_ns / 8.0);
    if (pin_window) begin
      pin_alloc_valid = ~pin_alloc_valid;
      pin_alloc_pc = ~pin_alloc_pc;
      pin_alloc_lqid = ~pin_alloc_lqid;
      pin_br_valid = ~pin_br_valid;
      pin_br_tag = ~pin_br_tag;
      pin_br_target = ~pin_br_target;
      pin_flush_valid = ~pin_flush_valid;
      pin_flush_tag = ~pin_flush_tag;
      pin_flush_lqid = ~pin_flush_lqid;
      pin_flush_target = ~pin_flush_target;
      pin_probe_req_ready = ~pin_probe_req_ready;
      pin_probe_rsp_valid = ~pin_probe_rsp_valid;
      pin_probe_rsp_lqid = ~pin_probe_rsp_lqid;
      pin_probe_rsp_data = ~pin_probe_rsp_data;
      pin_agu_valid = ~pin_agu_valid;
      pin_agu_addr = ~pin_agu_addr;
      pin_agu_lqid = ~pin_agu_lqid;
      pin_train_valid = ~pin_train_valid;
      pin_train_lqid = ~pin_train_lqid;
      pin_train_addr = ~pin_train_addr;
      pin_train_pc = ~pin_train_pc;
      pin_s_axi_awvalid = ~pin_s_axi_awvalid;
      pin_s_axi_awaddr = ~pin_s_axi_awaddr;
      pin_s_axi_wvalid = ~pin_s_axi_wvalid;
      pin_s_axi_wdata = ~pin_s_axi_wdata;
      pin_s_axi_wstrb = ~pin_s_axi_wstrb;
      pin_s_axi_bready = ~pin_s_axi_bready;
      pin_s_axi_arvalid = ~pin_s_axi_arvalid;
      pin_s_axi_araddr = ~pin_s_axi_araddr;
      pin_s_axi_rready = ~pin_s_axi_rready;
    end
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(period_ns * watchdog_cycles);
    $display("ERROR watchdog: test %s did not finish within %0d cycles", test, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  always begin
    wait (tick_pending);
    bench::before_edge();
    @(posedge clk);
    @(negedge clk);
    cycle++;
    bench::clear_core_inputs();
    bench::compare_outputs();
    bench::observe_forwarding();
    if (lap_gate_pkg::gate_errors >= mismatch_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
    tick_pending = 1'b0;
  end

  // IDLE EDGES
  // The pins are read at the rising edge, where the pin window holds them. The model's walk and
  // the AXI responses are read at the falling edge, since both change at the rising one.
  bit busy_before_edge = 1'b1;

  always @(negedge clk)
    busy_before_edge = !model.core_reset_seen || model.walk_active || dut_s_axi_bvalid || dut_s_axi_rvalid;

  always @(posedge clk) begin
    if (!pin_rst_n || busy_before_edge || pin_alloc_valid != 0 || pin_br_valid || pin_flush_valid ||
        pin_train_valid != 0 || pin_probe_rsp_valid != 0 || pin_agu_valid != 0 ||
        pin_s_axi_awvalid || pin_s_axi_wvalid || pin_s_axi_arvalid)
      lap_gate_pkg::idle_edges = 0;
    else
      lap_gate_pkg::idle_edges++;
  end

  // Runs once per axi_clk cycle, just after its rising edge; the handshakes
  // of the cycle are known here because every AXI output is registered.
  always @(negedge clk) begin
    if (axi_clk) begin
      if (model.axi_in_reset) begin
        if (write_state != 0 || read_state != 0)
          transfers_abandoned++;
        write_state = 0;
        read_state = 0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end else begin
        bench::axi_write_channel();
        bench::axi_read_channel();
      end
      aw_handshake = s_axi_awvalid && dut_s_axi_awready;
      w_handshake = s_axi_wvalid && dut_s_axi_wready;
      b_handshake = s_axi_bready && dut_s_axi_bvalid;
      ar_handshake = s_axi_arvalid && dut_s_axi_arready;
      if (ar_handshake)
        read_addr_accepted = s_axi_araddr;
      r_handshake = s_axi_rready && dut_s_axi_rvalid;
      bresp_seen = dut_s_axi_bresp;
      rdata_seen = dut_s_axi_rdata;
      rresp_seen = dut_s_axi_rresp;
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", workload_phase));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    void'($value$plusargs("watch=%h", watch_addr));
    void'($value$plusargs("threshold=%h", threshold_setting));
    trace = $test$plusargs("trace");
    pin_window = $test$plusargs("pin_window");
    gate_check = $test$plusargs("gate_check");
    void'($urandom(seed));
    $display("test %s seed %0d period %.3f ns", test, seed, period_ns);
    case (test)
      "workload": bench::test_workload();
      "idle":     bench::test_idle();
      "flush":    bench::test_flush();
      "conflict": bench::test_conflict();
      "axi":      bench::test_axi();
      "reset":    bench::test_reset();
      "review":   bench::test_review();
      "open":     bench::test_open();
      "random":   bench::test_random();
      "corner":   bench::test_corner();
      default: bench::fail($sformatf("unknown test %s", test));
    endcase
    bench::finish_test();
  end

endmodule

// ROOT CLOCK-GATE MONITOR
// The enables are read at the falling edge, in the phase in which the cell's latch is open, and
// both must be low once the ports have been idle for the drain.
module lap_gate_monitor (
  input wire CLK,
  input wire ENA,
  input wire SE
);

  import lap_gate_pkg::*;

  initial gates_watched++;

  always @(negedge CLK)
    if (idle_edges >= GATE_DRAIN) begin
      gate_checks++;
      if (ENA !== 1'b0 || SE !== 1'b0) begin
        gate_errors++;
        $display("ERROR %.3f ns: root clock gate %m enabled after %0d idle edges", $realtime, idle_edges);
      end
    end

endmodule
