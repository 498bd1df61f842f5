module dcu_tb;
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
  import dcu_traffic_pkg::*;

  localparam real DRIVE_DELAY = 0.5;
  localparam real RING_DRIVE_DELAY = 2.0;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         clk_period_ns;
  real         ring_period_ns;
  real         ring_phase_ns;
  longint      cycle_limit;

  // CLOCKS AND RESETS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // NORTH EDGE
  logic         ld0_valid;
  logic [31:0]  ld0_addr;
  logic [3:0]   ld0_size;
  logic         ld0_ready;
  logic         ld0_rsp_valid;
  logic [127:0] ld0_rsp_data;
  logic [1:0]   ld0_rsp_status;
  logic         ld0_rsp_replay;
  logic         ld0_rsp_error;
  logic         ld1_valid;
  logic [31:0]  ld1_addr;
  logic [3:0]   ld1_size;
  logic         ld1_ready;
  logic         ld1_rsp_valid;
  logic [127:0] ld1_rsp_data;
  logic [1:0]   ld1_rsp_status;
  logic         ld1_rsp_replay;
  logic         ld1_rsp_error;
  logic         ld_wake;
  logic         st_valid;
  logic         st_ready;
  logic [31:4]  st_addr;
  logic [15:0]  st_be;
  logic [127:0] st_data;

  // SOUTH EDGE
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [31:4]  fill_req_addr;
  logic [1:0]   fill_req_id;
  logic         fill_valid;
  logic         fill_ready;
  logic [1:0]   fill_id;
  logic         fill_beat;
  logic         fill_poison;
  logic [63:0]  fill_data;
  logic         evict_valid;
  logic         evict_ready;
  logic [31:4]  evict_addr;
  logic         evict_beat;
  logic         evict_poison;
  logic [63:0]  evict_data;

  // WEST EDGE
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         mbist_en;
  logic         mbist_ready;
  logic [3:0]   mbist_sel;
  logic [7:0]   mbist_addr;
  logic [63:0]  mbist_wdata;
  logic [63:0]  mbist_wmask;
  logic         mbist_we;
  logic         mbist_re;
  logic [63:0]  mbist_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         test_mode;

  // DESIGN
  dcu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ld0_valid      (ld0_valid),
    .ld0_addr       (ld0_addr),
    .ld0_size       (ld0_size),
    .ld0_ready      (ld0_ready),
    .ld0_rsp_valid  (ld0_rsp_valid),
    .ld0_rsp_data   (ld0_rsp_data),
    .ld0_rsp_status (ld0_rsp_status),
    .ld0_rsp_replay (ld0_rsp_replay),
    .ld0_rsp_error  (ld0_rsp_error),
    .ld1_valid      (ld1_valid),
    .ld1_addr       (ld1_addr),
    .ld1_size       (ld1_size),
    .ld1_ready      (ld1_ready),
    .ld1_rsp_valid  (ld1_rsp_valid),
    .ld1_rsp_data   (ld1_rsp_data),
    .ld1_rsp_status (ld1_rsp_status),
    .ld1_rsp_replay (ld1_rsp_replay),
    .ld1_rsp_error  (ld1_rsp_error),
    .ld_wake        (ld_wake),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_addr        (st_addr),
    .st_be          (st_be),
    .st_data        (st_data),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_id    (fill_req_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_poison    (fill_poison),
    .fill_data      (fill_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_addr     (evict_addr),
    .evict_beat     (evict_beat),
    .evict_poison   (evict_poison),
    .evict_data     (evict_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .mbist_en       (mbist_en),
    .mbist_ready    (mbist_ready),
    .mbist_sel      (mbist_sel),
    .mbist_addr     (mbist_addr),
    .mbist_wdata    (mbist_wdata),
    .mbist_wmask    (mbist_wmask),
    .mbist_we       (mbist_we),
    .mbist_re       (mbist_re),
    .mbist_rdata    (mbist_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (test_mode)
  );

  // AGENTS
  dcu_load_agent #(.PORT(0)) u_load0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (ld0_valid),
    .addr        (ld0_addr),
    .size        (ld0_size),
    .ready       (ld0_ready),
    .rsp_valid   (ld0_rsp_valid),
    .rsp_data    (ld0_rsp_data),
    .rsp_status  (ld0_rsp_status),
    .rsp_replay  (ld0_rsp_replay),
    .rsp_error   (ld0_rsp_error),
    .ld_wake     (ld_wake),
    .first_valid (1'b0),
    .first_ready (1'b0),
    .first_addr  (32'h0),
    .first_size  (4'h0)
  );

  dcu_load_agent #(.PORT(1)) u_load1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (ld1_valid),
    .addr        (ld1_addr),
    .size        (ld1_size),
    .ready       (ld1_ready),
    .rsp_valid   (ld1_rsp_valid),
    .rsp_data    (ld1_rsp_data),
    .rsp_status  (ld1_rsp_status),
    .rsp_replay  (ld1_rsp_replay),
    .rsp_error   (ld1_rsp_error),
    .ld_wake     (ld_wake),
    .first_valid (ld0_valid),
    .first_ready (ld0_ready),
    .first_addr  (ld0_addr),
    .first_size  (ld0_size)
  );

  dcu_store_agent u_store (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (st_valid),
    .ready (st_ready),
    .addr  (st_addr),
    .be    (st_be),
    .data  (st_data)
  );

  dcu_biu_model u_biu (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .fill_req_id    (fill_req_id),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_id        (fill_id),
    .fill_beat      (fill_beat),
    .fill_poison    (fill_poison),
    .fill_data      (fill_data),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_addr     (evict_addr),
    .evict_beat     (evict_beat),
    .evict_poison   (evict_poison),
    .evict_data     (evict_data)
  );

  dcu_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  dcu_mbist_agent u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_en    (mbist_en),
    .mbist_ready (mbist_ready),
    .mbist_sel   (mbist_sel),
    .mbist_addr  (mbist_addr),
    .mbist_wdata (mbist_wdata),
    .mbist_wmask (mbist_wmask),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_rdata (mbist_rdata),
    .ports_open  (ld0_ready)
  );

  dcu_port_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld0_ready   (ld0_ready),
    .ld1_ready   (ld1_ready),
    .st_ready    (st_ready),
    .ld_wake     (ld_wake),
    .mbist_en    (mbist_en),
    .mbist_ready (mbist_ready)
  );

  // SETTINGS AND CLOCKS
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h00;
    test_mode = 1'b0;
    test_name = "workload";
    seed = 1;
    clk_period_ns = 7.142;
    ring_period_ns = 50.0;
    cycle_limit = 120000;
    void'($value$plusargs("test=%s", test_name));
    // Every protocol case ends with a memory-test drain of about 5,300 cycles
    if (test_name == "protocol") cycle_limit = 250000;
    // The mbist run rewrites the tags of every set through four memory tests in a row
    if (test_name == "mbist") cycle_limit = 200000;
    // The ecc_errors run ends with a single error at every bit of each word, way and bank
    if (test_name == "ecc_errors") cycle_limit = 170000;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("trace")) model.trace = 1'b1;
    void'($value$plusargs("max_errors=%d", model.error_limit));
    model.memory_seed = seed;
    // The ring clock starts at an odd phase, which the seed moves across the clk cycle.
    ring_phase_ns = 3.3 + 0.37 * real'(seed % 11);
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    model.cycle++;
    if (model.error_count >= model.error_limit) finish_run();
    if (model.cycle >= cycle_limit) begin
      model.report($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // RUN END
  function automatic void finish_run();
    $display("SUMMARY test %s seed %0d cycles %0d loads %0d hits %0d misses %0d retries %0d stores %0d fills %0d evictions %0d wakes %0d",
             test_name, seed, model.cycle, model.loads_accepted, model.hits, model.misses, model.retries,
             model.stores_accepted, model.fill_requests, model.evictions, model.wakes);
    $display("FIGURE cycles %0d", model.cycle);
    if (model.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", model.error_count, model.first_error);
    $finish;
  endfunction

  function automatic void step(input string name);
    $display("STEP cycle %0d %s", model.cycle, name);
  endfunction

  // WAITING
  longint last_wake_cycle = -1;

  always @(negedge clk) begin
    if (rst_n && ld_wake) last_wake_cycle = model.cycle;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_open(input int timeout);
    for (int i = 0; i < timeout; i++) begin
      @(negedge clk);
      if (ld0_ready && rst_n) begin
        cycles(1);
        return;
      end
    end
    model.report($sformatf("ports did not open within %0d cycles", timeout));
    cycles(1);
  endtask

  function automatic bit bench_idle();
    return u_load0.idle() && u_load1.idle() && u_store.idle() && u_biu.idle() && !evict_valid && !fill_req_valid;
  endfunction

  // Waits until every agent is idle and the south ports have been quiet for a while.
  task automatic drain(input int timeout);
    int quiet_cycles;
    quiet_cycles = 0;
    traffic.quiet();
    for (int i = 0; i < timeout; i++) begin
      @(negedge clk);
      if (bench_idle()) quiet_cycles++;
      else quiet_cycles = 0;
      if (quiet_cycles >= 48) begin
        if (model.wakes > model.fill_requests)
          model.report($sformatf("ld_wake: %0d pulses for %0d fill requests", model.wakes, model.fill_requests));
        cycles(1);
        return;
      end
    end
    model.report($sformatf("drain: traffic did not settle within %0d cycles (idle: load0 %b load1 %b store %b biu %b, evict_valid %b fill_req_valid %b)",
                           timeout, u_load0.idle(), u_load1.idle(), u_store.idle(), u_biu.idle(), evict_valid,
                           fill_req_valid));
    if (!u_biu.idle()) model.report($sformatf("drain: bus interface unit %s", u_biu.describe()));
    cycles(1);
  endtask

  // RESETS
  // A release command sampled shortly before rst_n fell, or during it, can run its walk again after the
  // initialization, and loads may retry while it runs.
  function automatic bit note_repeated_command(input realtime fall_time);
    if (!u_ring.last_command[1] || u_ring.last_command_time < fall_time - COMMAND_REPEAT_NS) return 1'b0;
    model.fill_activity(model.cycle, model.cycle + PORTS_OPEN_CYCLES + RELEASE_WALK_CYCLES);
    return 1'b1;
  endfunction

  // Both resets at once, each held for the longer minimum.
  task automatic both_reset();
    realtime fall_time;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fall_time = $realtime;
    model.reset_clk_domain();
    model.settings_settled = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    void'(note_repeated_command(fall_time));
    model.alloc_enable = 1'b1;
    model.ecc_enable = 1'b1;
    model.parity_enable = 1'b1;
    model.retain = 1'b0;
    model.way_lock = 2'b00;
    model.settings_settled = 1'b1;
  endtask

  task automatic start_run();
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES + 1) @(posedge ring_clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    model.reset_clk_domain();
    wait_open(PORTS_OPEN_CYCLES + 40);
    u_ring.wait_cycles(RING_LOST_EDGES + 2);
  endtask

  // SETTINGS
  // A settings word or command acts in clk within 6 ring_clk cycles and 3 clk cycles of the edge that sampled it.
  task automatic settle_settings();
    realtime due;
    due = u_ring.last_write_time + real'(SETTINGS_RING_CYCLES) * ring_period_ns
        + real'(SETTINGS_CLK_CYCLES) * clk_period_ns;
    if ($realtime < due) #(due - $realtime);
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // A log read includes every event at least 11 ring_clk cycles before the edge that samples it.
  task automatic settle_logs();
    u_ring.wait_cycles(SNAPSHOT_RING_CYCLES);
  endtask

  task automatic set_control(input logic [15:0] value);
    model.settings_settled = 1'b0;
    model.forget_residents();
    u_ring.write_register(REG_CONTROL, value);
    settle_settings();
    model.alloc_enable = value[0];
    model.ecc_enable = value[1];
    model.parity_enable = value[2];
    model.retain = value[3];
    if (!value[0]) model.kept_possible = 1'b1;
    model.settings_settled = 1'b1;
  endtask

  task automatic set_way_lock(input logic [1:0] lock);
    model.settings_settled = 1'b0;
    model.forget_residents();
    u_ring.write_register(REG_WAY_LOCK, {14'h0, lock});
    settle_settings();
    model.way_lock = lock;
    if (lock != 2'b00) model.kept_possible = 1'b1;
    model.settings_settled = 1'b1;
  endtask

  task automatic send_command(input logic [15:0] value);
    u_ring.write_register(REG_COMMAND, value);
    if (value[1]) model.fill_activity(model.cycle, model.cycle + RELEASE_WALK_CYCLES);
    settle_settings();
    if (value[0]) settle_logs();
  endtask

  task automatic check_register(input logic [7:0] register, input logic [15:0] expected, input string what);
    logic [15:0] value;
    u_ring.read_register(register, value);
    if (value !== expected)
      model.report($sformatf("ring: %s register %h reads %h, expected %h", what, register, value, expected));
  endtask

  // LOADS
  task automatic load(input int port, input logic [31:0] addr, input logic [3:0] size, output load_result_t result);
    if (port == 0) u_load0.load(addr, size, result);
    else u_load1.load(addr, size, result);
  endtask

  task automatic load_hit(input int port, input logic [31:0] addr, input logic [3:0] size, output load_result_t result);
    if (port == 0) u_load0.load_until_hit(addr, size, 60, result);
    else u_load1.load_until_hit(addr, size, 60, result);
  endtask

  task automatic line_hit(input int port, input line_t line);
    load_result_t result;
    load_hit(port, {line, 4'h0}, 4'hF, result);
  endtask

  function automatic string status_name(logic [1:0] status);
    case (status)
      STATUS_HIT:   return "hit";
      STATUS_MISS:  return "miss";
      STATUS_RETRY: return "retry";
      default:      return "none";
    endcase
  endfunction

  function automatic void expect_status(input string what, input load_result_t result, input logic [1:0] status);
    if (result.status != status)
      model.report($sformatf("%s: status %s, expected %s", what, status_name(result.status), status_name(status)));
  endfunction

  // Reissues a load after each retry, which tells nothing about the line.
  task automatic load_settled(input int port, input logic [31:0] addr, input logic [3:0] size,
                              output load_result_t result);
    for (int attempt = 0; attempt < 40; attempt++) begin
      load(port, addr, size, result);
      if (result.status != STATUS_RETRY) return;
      cycles($urandom_range(4, 1));
    end
    model.report($sformatf("load%0d: %h size %0d retried 40 times in a row", port, addr, size));
  endtask

  // Loads a line that is not in the cache, waits for ld_wake and finds the line from that cycle on.
  task automatic load_miss(input int port, input line_t line, input string what);
    load_result_t result;
    bit           woken;
    cycles(45);
    load_settled(port, {line, 4'h0}, 4'hF, result);
    expect_status(what, result, STATUS_MISS);
    u_load0.wait_wake(400, woken);
    if (!woken) model.report($sformatf("%s: no ld_wake after the miss of line %h", what, line));
    load_settled(port, {line, 4'h0}, 4'hF, result);
    expect_status({what, ", load after ld_wake"}, result, STATUS_HIT);
  endtask

  // Misses a line, then loads it in every cycle until ld_wake. The load accepted in the ld_wake cycle must hit,
  // and so must every later one when the line went to the array.
  task automatic load_through_wake(input int port, input line_t line, input bit kept, input string what);
    int           tags [$];
    longint       wake_cycle;
    bit           wake_load;
    load_result_t result;
    cycles(45);
    load_settled(port, {line, 4'h0}, 4'hF, result);
    expect_status(what, result, STATUS_MISS);
    wake_cycle = -1;
    for (int i = 0; i < 2000 && wake_cycle < 0; i++) begin
      @(negedge clk);
      if (ld_wake) wake_cycle = model.cycle;
      while ((port == 0 ? u_load0.directed_count() : u_load1.directed_count()) < 2)
        tags.push_back(port == 0 ? u_load0.post_tagged({line, 4'h0}, 4'hF) : u_load1.post_tagged({line, 4'h0}, 4'hF));
    end
    if (wake_cycle < 0) model.report($sformatf("%s: no ld_wake after the miss of line %h", what, line));
    wake_load = 1'b0;
    foreach (tags[i]) begin
      if (port == 0) u_load0.wait_result(tags[i], result);
      else u_load1.wait_result(tags[i], result);
      if (result.accept_cycle == wake_cycle) wake_load = 1'b1;
      if (wake_cycle >= 0 && result.accept_cycle == wake_cycle && result.status != STATUS_HIT)
        model.report($sformatf("%s: load of line %h accepted in the ld_wake cycle %0d returned %s", what, line,
                               wake_cycle, status_name(result.status)));
      if (wake_cycle >= 0 && !kept && result.accept_cycle > wake_cycle && result.status != STATUS_HIT)
        model.report($sformatf("%s: load of line %h accepted %0d cycles after ld_wake returned %s", what, line,
                               result.accept_cycle - wake_cycle, status_name(result.status)));
    end
    if (wake_cycle >= 0 && !wake_load)
      model.report($sformatf("%s: bench error, no load accepted in the ld_wake cycle", what));
  endtask

  // A store with no byte enable is accepted and dropped. Once 16 cycles have passed, loads must not retry
  // for as long as the fill path stays idle.
  task automatic open_quiet_window();
    line_t spare;
    spare = fresh_line($urandom_range(1, 0));
    model.dropped_lines[spare] = 1'b1;
    u_store.store(spare, 16'h0000, random_line());
    cycles(STORE_QUIET_CYCLES + 1);
  endtask

  task automatic expect_load(input int port, input line_t line, input logic [1:0] status, input string what);
    load_result_t result;
    cycles(45);
    load_settled(port, {line, 4'h0}, 4'hF, result);
    expect_status(what, result, status);
    if (status == STATUS_MISS) begin
      u_load0.wait_wake_or(200);
      cycles(4);
    end
  endtask

  // Loads every line the model knows and checks it.
  task automatic sweep();
    line_t lines [$];
    model.touched_lines(lines);
    traffic.quiet();
    for (int i = 0; i < lines.size(); i++) begin
      u_load0.post({lines[i], 4'h0}, 4'hF);
      if (i % 4 == 3) begin
        while (!u_load0.idle()) @(negedge clk);
      end
    end
    while (!u_load0.idle()) @(negedge clk);
  endtask

  // ADDRESSES
  int unsigned fresh_count = 0;

  set_key_t reserved_sets [$];          // sets that fresh lines keep out of

  // A line of its own, far from every pool.
  function automatic line_t fresh_line(input logic bank);
    line_t line;
    fresh_count++;
    line = make_line(19'h60000 + 19'(fresh_count), 8'($urandom), bank);
    while (set_key(line) inside {reserved_sets}) line = make_line(tag_of(line), set_of(line) + 8'd1, bank);
    return line;
  endfunction

  function automatic line_t fresh_in_set(input line_t like);
    fresh_count++;
    return make_line(19'h60000 + 19'(fresh_count), set_of(like), bank_of(like));
  endfunction

  function automatic line_data_t random_line();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // New data that differs from the line's present content in every byte, so a stale byte always shows.
  function automatic line_data_t changed_line(input line_t line);
    line_data_t data;
    data = model.core_line(line);
    for (int i = 0; i < 16; i++) data[8*i +: 8] ^= 8'($urandom_range(255, 1));
    return data;
  endfunction

  // A random non-empty subset of the given bytes.
  function automatic logic [15:0] some_bytes(input logic [15:0] allowed);
    logic [15:0] chosen;
    int          picks [$];
    chosen = 16'($urandom) & allowed;
    if (chosen != 16'h0000) return chosen;
    for (int i = 0; i < 16; i++) if (allowed[i]) picks.push_back(i);
    return 16'h0001 << picks[$urandom_range(picks.size() - 1, 0)];
  endfunction

  // COVERAGE OF DIRECTED CASES
  int cover_hits [string];

  function automatic void cover_bin(input string group, input string bin);
    string key;
    key = {group, ": ", bin};
    cover_hits[key] = cover_hits.exists(key) ? cover_hits[key] + 1 : 1;
  endfunction

  // A bin that no case reached fails the run, so a case that slipped its cycle is seen.
  function automatic void check_cover(input string group, input string points[$]);
    int reached;
    reached = 0;
    foreach (points[i]) begin
      string key;
      key = {group, ": ", points[i]};
      if (cover_hits.exists(key)) reached++;
      else model.report($sformatf("coverage: %s not reached", key));
    end
    $display("COVER %s %0d of %0d", group, reached, points.size());
  endfunction

  // Waits until the agents and the south ports have been idle for the given number of cycles.
  task automatic settle(input int quiet_cycles);
    int quiet;
    quiet = 0;
    for (int i = 0; i < 20000 && quiet < quiet_cycles; i++) begin
      @(negedge clk);
      quiet = bench_idle() ? quiet + 1 : 0;
    end
    if (quiet < quiet_cycles) model.report("settle: traffic did not settle within 20000 cycles");
    cycles(1);
  endtask

  // RUNS
  initial begin
    if (ecc_check_bits(64'h0123456789ABCDEF) != 8'h42 || ecc_check_bits(64'hFFFFFFFFFFFFFFFF) != 8'hD8)
      model.report("bench: SEC-DED encoder disagrees with the code table");
    start_run();
    case (test_name)
      "workload":          run_workload();
      "crossing":          run_crossing();
      "store_load":        run_store_load();
      "miss_backpressure": run_miss_backpressure();
      "ecc_errors":        run_ecc_errors();
      "parity_errors":     run_parity_errors();
      "ring_settings":     run_ring_settings();
      "reset_clk":         run_reset_clk();
      "reset_ring":        run_reset_ring();
      "reset_both":        begin
                             run_random();
                             run_reset_both();
                           end
      "mbist":             run_mbist();
      "protocol":          run_protocol();
      default:             model.report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // MEASUREMENT
  bit     measuring = 1'b0;
  longint window_issue_cycles = 0;
  longint window_hits = 0;
  longint window_first = 0;
  longint window_last = 0;

  always @(negedge clk) begin
    if (measuring && ld0_valid && ld1_valid) window_issue_cycles++;
    for (int port = 0; port < 2; port++) begin
      logic         valid;
      logic [1:0]   status;
      valid = port == 0 ? ld0_rsp_valid : ld1_rsp_valid;
      status = port == 0 ? ld0_rsp_status : ld1_rsp_status;
      if (valid && status == STATUS_HIT && model.cycle - LOAD_LATENCY >= window_first
          && model.cycle - LOAD_LATENCY <= window_last)
        window_hits++;
    end
  end

  // MIXED TRAFFIC
  task automatic mixed(input int load_percent, input int store_percent, input int cross_percent, input int backpressure);
    traffic.load_percent[0] = load_percent;
    traffic.load_percent[1] = load_percent;
    traffic.store_percent = store_percent;
    traffic.cross_percent = cross_percent;
    traffic.fill_req_ready_percent = 100 - backpressure;
    traffic.fill_beat_percent = 100 - backpressure;
    traffic.evict_ready_percent = 100 - backpressure;
  endtask

  function automatic void pool(input logic [18:0] tag_base, input int tags, input logic [7:0] set_base, input int sets);
    traffic.shared_lines.delete();
    traffic.store_lines.delete();
    traffic.load_lines[0].delete();
    traffic.load_lines[1].delete();
    traffic.add_lines(traffic.shared_lines, tag_base, tags, set_base, sets, 2);
  endfunction

  // WORKLOAD
  task automatic run_workload();
    line_t even [$];
    line_t odd [$];
    real   figure;

    step("mixed traffic on every port");
    pool(19'h01000, 4, 8'd10, 24);
    mixed(70, 30, 10, 20);
    traffic.ring_noise_percent = 30;
    cycles(2500);
    drain(20000);

    step("hot lines, one per set in each bank");
    for (int set = 0; set < 64; set++) begin
      even.push_back(make_line(19'h02000, 8'd128 + 8'(set), 1'b0));
      odd.push_back(make_line(19'h02000, 8'd128 + 8'(set), 1'b1));
    end
    foreach (even[i]) u_load0.post({even[i], 4'h0}, 4'hF);
    foreach (odd[i]) u_load1.post({odd[i], 4'h0}, 4'hF);
    drain(20000);
    cycles(80);
    open_quiet_window();

    step("both ports hit in different banks in every cycle");
    traffic.load_lines[0] = even;
    traffic.load_lines[1] = odd;
    traffic.cross_percent = 0;
    traffic.wide_percent = 30;
    traffic.load_percent[0] = 100;
    traffic.load_percent[1] = 100;
    window_first = model.cycle + 2;
    window_last = model.cycle + 2 + 1600;
    window_issue_cycles = 0;
    window_hits = 0;
    measuring = 1'b1;
    cycles(1000);
    traffic.load_lines[0] = odd;
    traffic.load_lines[1] = even;
    cycles(602);
    traffic.quiet();
    measuring = 1'b0;
    cycles(12);
    figure = real'(window_hits) / real'(window_issue_cycles);
    $display("FIGURE loads_per_cycle %0.3f", figure);
    if (window_issue_cycles < 1000)
      model.report($sformatf("workload: only %0d cycles with both ports issuing", window_issue_cycles));
    if (figure < 2.0)
      model.report($sformatf("workload: %0d hits over %0d cycles, below the specification's 2.0 loads per cycle",
                             window_hits, window_issue_cycles));
    drain(4000);

    step("mixed traffic again, with crossing loads and ring messages");
    pool(19'h01000, 4, 8'd10, 24);
    traffic.load_lines[0] = even;
    mixed(80, 40, 15, 10);
    cycles(2500);
    drain(20000);
    sweep();
  endtask

  // RANDOM
  task automatic run_random();
    for (int phase = 0; phase < 8; phase++) begin
      pool(19'h03000 + 19'(phase * 64), 2 + phase % 4, 8'($urandom), 4 + 4 * (phase % 3));
      mixed(30 + 10 * (phase % 6), 10 + 10 * (phase % 5), 5 * (phase % 4), 15 * (phase % 4));
      traffic.wide_percent = 10 * (phase % 4);
      traffic.store_full_percent = 10 + 10 * (phase % 3);
      traffic.ring_noise_percent = 10 * (phase % 5);
      cycles(900);
      if (phase == 3) begin
        set_way_lock(2'b01);
        cycles(300);
        set_way_lock(2'b00);
      end
      if (phase == 5) begin
        set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
        cycles(300);
        set_control(CONTROL_DEFAULT);
      end
    end
    drain(20000);
    sweep();
  endtask

  // CROSSING
  task automatic cross_pair(input logic [31:0] addr0, input logic [3:0] size0, input logic [31:0] addr1,
                            input logic [3:0] size1);
    load_result_t first;
    load_result_t second;
    fork
      load(0, addr0, size0, first);
      load(1, addr1, size1, second);
    join
    cycles(2);
  endtask

  task automatic run_crossing();
    load_result_t result;
    line_t        carry;

    step("tag carry out of the last odd set, and the wrap past the last line");
    carry = make_line(19'h12345, 8'hFF, 1'b1);
    load_hit(0, {carry, 4'h9}, 4'hA, result);
    load_hit(1, {carry, 4'hF}, 4'hF, result);
    load_hit(0, {28'hFFFFFFF, 4'h8}, 4'hF, result);
    load_hit(1, {28'hFFFFFFF, 4'h1}, 4'hF, result);

    step("crossing from even and from odd lines, every offset");
    for (int offset = 1; offset < 16; offset++) begin
      line_t even_line;
      line_t odd_line;
      even_line = make_line(19'h12000, 8'(offset), 1'b0);
      odd_line = make_line(19'h12000, 8'(offset), 1'b1);
      load_hit(offset % 2, {even_line, 4'(offset)}, 4'(16 - offset + $urandom_range(offset - 1, 0)), result);
      load_hit(1 - offset % 2, {odd_line, 4'(offset)}, 4'hF, result);
    end

    step("load 0 and load 1 in one cycle, on resident lines");
    drain(4000);
    cycles(50);
    open_quiet_window();
    for (int round = 0; round < 2; round++) begin
      line_t even_line;
      line_t odd_line;
      even_line = make_line(19'h12000, 8'd3, 1'b0);
      odd_line = make_line(19'h12000, 8'd3, 1'b1);
      cross_pair({even_line, 4'h8}, 4'hF, {odd_line, 4'h0}, 4'h3);
      cross_pair({even_line, 4'h8}, 4'hF, {even_line, 4'h0}, 4'h3);
      cross_pair({even_line, 4'h0}, 4'h3, {even_line, 4'h8}, 4'hF);
      cross_pair({odd_line, 4'h0}, 4'h3, {even_line, 4'h8}, 4'hF);
      cross_pair({even_line, 4'h4}, 4'hF, {even_line, 4'hC}, 4'h7);
      cross_pair({even_line, 4'h0}, 4'h7, {even_line, 4'h8}, 4'h7);
      cross_pair({even_line, 4'h0}, 4'h7, {odd_line, 4'h8}, 4'h7);
      cycles(50);
    end

    step("crossing-heavy traffic with stores taking banks");
    pool(19'h13000, 3, 8'd40, 8);
    mixed(60, 20, 60, 20);
    cycles(2500);
    drain(20000);
    sweep();

    step("crossing_next_line: crossing loads from odd lines, stores to the next line 4 cycles before to 4 after");
    crossing_next_line();
    drain(20000);
    sweep();
  endtask

  // STORE AGAINST LOAD, CYCLE BY CYCLE
  // What the store queue holds when a store meets a load of its line.
  typedef enum {QUEUE_EMPTY, QUEUE_STALLED, QUEUE_MERGING, QUEUE_BEHIND_SET} queue_state_t;

  function automatic string queue_state_name(input queue_state_t state);
    case (state)
      QUEUE_EMPTY:   return "queue empty";
      QUEUE_STALLED: return "store stalled in the queue";
      QUEUE_MERGING: return "store merged into a stalled entry";
      default:       return "store behind an older store to its set";
    endcase
  endfunction

  // Status of a load when a store to its line is accepted offset cycles after it (before it when negative),
  // or -1 when hit and retry are both allowed. A stalled queue takes no bank, so there only a shared byte makes
  // the load retry. Behind an older store of its set the store reaches the pending store write late enough that
  // a load after it always retries on a shared byte, but the older store may take the bank at any offset.
  function automatic int meet_status(input queue_state_t state, input bit overlap, input int offset);
    case (state)
      QUEUE_EMPTY: begin
        if (overlap) return meet_overlap(-offset) == MEET_RETRY ? int'(STATUS_RETRY) : int'(STATUS_HIT);
        return meet_bank_lost(-offset) ? int'(STATUS_RETRY) : int'(STATUS_HIT);
      end
      QUEUE_STALLED: return overlap && offset < 0 ? int'(STATUS_RETRY) : int'(STATUS_HIT);
      QUEUE_MERGING: return overlap && offset <= 0 ? int'(STATUS_RETRY) : int'(STATUS_HIT);
      default:       return overlap && offset < 0 ? int'(STATUS_RETRY) : -1;
    endcase
  endfunction

  // Misses whose beats are held back take every line-fill buffer, so a store cannot reserve one and waits in
  // the queue without starting its lookup. Misses go on until one retries for want of a buffer.
  task automatic hold_buffers(ref line_t held[$]);
    load_result_t result;
    held.delete();
    for (int i = 0; i <= LFB_COUNT_MAX; i++) begin
      line_t line;
      line = fresh_line(i[0]);
      traffic.held_beats[line] = 2'b11;
      load(i % 2, {line, 4'h0}, 4'hF, result);
      if (result.status == STATUS_RETRY) begin
        traffic.held_beats.delete(line);
        cycles(2);
        return;
      end
      expect_status("holding the line-fill buffers", result, STATUS_MISS);
      held.push_back(line);
    end
    model.report("holding the line-fill buffers: every miss got a buffer");
  endtask

  task automatic free_buffers(ref line_t held[$]);
    foreach (held[i]) traffic.held_beats.delete(held[i]);
    held.delete();
  endtask

  // A store to store_line accepted offset cycles after a load (before it when negative). QUEUE_MERGING first
  // leaves an older store to the same line stalled in the queue, and QUEUE_BEHIND_SET sends an older store to
  // earlier_line, in the same set, in the cycle before. The bin names the case for coverage.
  task automatic meet_case(input string group, input string bin, input queue_state_t state, input line_t store_line,
                           input logic [15:0] enables, input line_t earlier_line, input logic [15:0] earlier_enables,
                           input int port, input logic [31:0] addr, input logic [3:0] size, input bit overlap,
                           input int offset);
    line_t        held [$];
    load_result_t result;
    longint       store_cycle;
    int           actual;
    int           expected;
    line_data_t   data;
    if (state == QUEUE_STALLED || state == QUEUE_MERGING) hold_buffers(held);
    if (state == QUEUE_MERGING) u_store.store(store_line, earlier_enables, changed_line(store_line));
    data = changed_line(store_line);
    fork
      begin
        if (state == QUEUE_BEHIND_SET) begin
          cycles(4 + offset);
          u_store.post(earlier_line, earlier_enables, changed_line(earlier_line));
        end else begin
          cycles(5 + offset);
        end
        u_store.store_timed(store_line, enables, data, store_cycle);
      end
      begin
        cycles(5);
        load(port, addr, size, result);
      end
    join
    actual = int'(store_cycle - result.accept_cycle);
    cover_bin(group, $sformatf("%s, offset %0d", bin, actual));
    if (actual != offset)
      model.report($sformatf("%s: bench error, store accepted %0d cycles after the load, not %0d", group, actual,
                             offset));
    expected = meet_status(state, overlap, actual);
    if (expected >= 0 && result.status != 2'(expected))
      model.report($sformatf("%s: %s, load%0d %h size %0d, store to %h be %h accepted %0d cycles after it: %s, %s",
                             group, bin, port, addr, size, store_line, enables, actual, status_name(result.status),
                             {"expected ", status_name(2'(expected))}));
    free_buffers(held);
    settle(20);
  endtask

  // A load that reads part of target: within it (kind 0), crossing out of it into the next line (1), or crossing
  // into it from the line before (2). The mask gives the bytes it reads in target, never all of them.
  function automatic void split_load(input line_t target, input int kind, output logic [31:0] addr,
                                     output logic [3:0] size, output logic [15:0] mask);
    int first;
    int last;
    int start;
    case (kind)
      0: begin
        first = $urandom_range(5, 1);
        last = $urandom_range(14, 9);
        addr = {target, 4'(first)};
        size = 4'(last - first);
      end
      1: begin
        first = $urandom_range(13, 6);
        last = 15;
        addr = {target, 4'(first)};
        size = 4'(15 - first + $urandom_range(first, 1));
      end
      default: begin
        first = 0;
        last = $urandom_range(9, 0);
        start = $urandom_range(15, last + 1);
        addr = {target - 28'h1, 4'(start)};
        size = 4'(16 - start + last);
      end
    endcase
    mask = 16'((32'h1 << (last + 1)) - 32'h1) & ~16'((32'h1 << first) - 32'h1);
  endfunction

  // A store to a line accepted from 4 cycles before to 4 cycles after a load of it, or a crossing load that
  // covers it, on bytes the load reads and on others, with each state of the store queue.
  task automatic store_overlap_split();
    string load_kinds [3];
    string points [$];
    load_kinds = '{"load within the line", "crossing load out of the line", "crossing load into the line"};
    mixed(0, 0, 0, 0);
    drain(20000);
    for (int state = 0; state < 4; state++) begin
      line_t even;
      line_t lines [$];
      even = fresh_line(1'b0);
      lines = '{even - 28'h1, even, even + 28'h1, even + 28'h2, fresh_in_set(even), fresh_in_set(even + 28'h1)};
      foreach (lines[i]) reserved_sets.push_back(set_key(lines[i]));
      foreach (lines[i]) line_hit(i % 2, lines[i]);
      settle(20);
      for (int kind = 0; kind < 3; kind++) begin
        for (int overlap = 0; overlap < 2; overlap++) begin
          for (int offset = -4; offset <= 4; offset++) begin
            line_t       target;
            line_t       other_way;
            logic [31:0] addr;
            logic [3:0]  size;
            logic [15:0] mask;
            string       bin;
            target = (offset + 4 + overlap + kind) % 2 ? lines[2] : lines[1];
            other_way = target == lines[2] ? lines[5] : lines[4];
            split_load(target, kind, addr, size, mask);
            bin = $sformatf("%s, %s, %s", queue_state_name(queue_state_t'(state)), load_kinds[kind],
                            overlap ? "shared bytes" : "other bytes");
            points.push_back($sformatf("%s, offset %0d", bin, offset));
            meet_case("store_overlap_split", bin, queue_state_t'(state), target, some_bytes(overlap ? mask : ~mask),
                      other_way, state == QUEUE_MERGING ? some_bytes(~mask) : 16'($urandom) | 16'h1000,
                      (offset + 4 + kind) % 2, addr, size, overlap[0], offset);
          end
        end
      end
    end
    check_cover("store_overlap_split", points);
  endtask

  // Crossing loads from odd lines whose next line carries into the set index and the tag, against stores to the
  // next line and to two other even lines: the one at the first line's index, which a missing index advance
  // would read, and one at the next index with the first line's tag (a missing carry) or a tag one bit off.
  task automatic crossing_next_line();
    line_t odd_lines [$];
    string variants [6];
    string points [$];
    variants = '{"next line, shared bytes", "next line, other bytes", "even line at the first index",
                 "even line at the next index, other tag", "next line stalled in the queue, shared bytes",
                 "even line at the next index, other tag, stalled in the queue"};
    odd_lines = '{make_line(19'h2B3C4, 8'hFF, 1'b1), make_line(19'h3FFFF, 8'hFF, 1'b1), 28'hFFFFFFF,
                  make_line(19'h15A5A, 8'h7F, 1'b1), make_line(19'h7FFFF, 8'h3E, 1'b1)};
    mixed(0, 0, 0, 0);
    drain(20000);
    foreach (odd_lines[n]) begin
      line_t        first;
      line_t        next;
      line_t        unadvanced;
      line_t        uncarried;
      line_t        lines [$];
      load_result_t result;
      first = odd_lines[n];
      next = first + 28'h1;
      unadvanced = first - 28'h1;
      uncarried = tag_of(next) != tag_of(first) ? make_line(tag_of(first), set_of(next), 1'b0) : next ^ 28'h200;
      lines = '{first, unadvanced, uncarried, next};
      foreach (lines[i]) reserved_sets.push_back(set_key(lines[i]));
      foreach (lines[i]) line_hit(i % 2, lines[i]);
      settle(20);
      foreach (lines[i]) begin
        load_settled(i % 2, {lines[i], 4'h0}, 4'hF, result);
        expect_status($sformatf("crossing_next_line: bench error, line %h not resident", lines[i]), result,
                      STATUS_HIT);
      end
      for (int variant = 0; variant < 6; variant++) begin
        for (int offset = -4; offset <= 4; offset++) begin
          line_t        target;
          logic [31:0]  addr;
          logic [3:0]   size;
          logic [15:0]  mask;
          int           last;
          int           start;
          string        bin;
          queue_state_t state;
          last = $urandom_range(9, 0);
          start = $urandom_range(15, last + 1);
          addr = {first, 4'(start)};
          size = 4'(16 - start + last);
          mask = 16'((32'h1 << (last + 1)) - 32'h1);
          case (variant)
            2:       target = unadvanced;
            3, 5:    target = uncarried;
            default: target = next;
          endcase
          state = variant >= 4 ? QUEUE_STALLED : QUEUE_EMPTY;
          bin = $sformatf("line %h, %s", first, variants[variant]);
          points.push_back($sformatf("%s, offset %0d", bin, offset));
          // The other lines get the bytes the load reads in the next line, so a wrong line compare shows.
          meet_case("crossing_next_line", bin, state, target, some_bytes(variant == 1 ? ~mask : mask), '0, '0,
                    (offset + 4 + variant) % 2, addr, size, variant == 0 || variant == 4, offset);
        end
      end
    end
    check_cover("crossing_next_line", points);
  endtask

  // A fill beat and a store to the line of its buffer from 8 cycles before to 1 after it, the beat's word stored
  // in part or whole, with a load of that word in every cycle from 6 before the beat to 3 after. Its other beat
  // is held back, so the line stays in the buffer and the loads can only hit there.
  task automatic fill_beat_store();
    string points [$];
    int    hits_by_cycle [int];
    string histogram;
    mixed(0, 0, 0, 0);
    drain(20000);
    for (int whole = 0; whole < 2; whole++) begin
      for (int word = 0; word < 2; word++) begin
        for (int offset = -8; offset <= 1; offset++) begin
          line_t        line;
          logic [15:0]  enables;
          logic [7:0]   word_bytes;
          load_result_t result;
          longint       store_cycle;
          longint       beat_cycle;
          int           tags [$];
          int           port;
          int           hits;
          string        bin;
          line = fresh_line((offset + 8 + word) % 2 == 1);
          port = (offset + 8 + whole) % 2;
          traffic.held_beats[line] = 2'b11;
          load(port, {line, 4'h0}, 4'hF, result);
          expect_status("fill_beat_store: first load", result, STATUS_MISS);
          for (int i = 0; i < 200 && requests_of(line) == 0; i++) cycles(1);
          cycles(2);
          word_bytes = whole ? 8'hFF : 8'(some_bytes(16'h00FE));
          enables = word ? {word_bytes, 8'($urandom)} : {8'($urandom), word_bytes};
          fork
            begin
              cycles(8);
              traffic.held_beats[line] = word ? 2'b01 : 2'b10;
            end
            begin
              cycles(8 + offset);
              u_store.store_timed(line, enables, changed_line(line), store_cycle);
            end
            begin
              cycles(2);
              for (int i = 0; i < 10; i++) begin
                if (port == 0) tags.push_back(u_load0.post_tagged({line, word[0], 3'h0}, 4'h7));
                else tags.push_back(u_load1.post_tagged({line, word[0], 3'h0}, 4'h7));
                cycles(1);
              end
            end
          join
          if (!u_biu.beat_cycle.exists(word_key(line, word[0]))) begin
            model.report($sformatf("fill_beat_store: bench error, no beat %0d of line %h", word, line));
            continue;
          end
          beat_cycle = u_biu.beat_cycle[word_key(line, word[0])];
          bin = $sformatf("%s word %0d stored, store %0d cycles after the beat", whole ? "whole" : "part of the", word,
                          int'(store_cycle - beat_cycle));
          cover_bin("fill_beat_store", bin);
          points.push_back($sformatf("%s word %0d stored, store %0d cycles after the beat",
                                     whole ? "whole" : "part of the", word, offset));
          hits = 0;
          foreach (tags[i]) begin
            int after;
            if (port == 0) u_load0.wait_result(tags[i], result);
            else u_load1.wait_result(tags[i], result);
            after = int'(result.accept_cycle - beat_cycle);
            cover_bin("fill_beat_store", $sformatf("load %0d cycles after the beat", after));
            if (result.status == STATUS_MISS)
              model.report($sformatf("fill_beat_store: %s, load of line %h, held in a line-fill buffer, %0d cycles %s",
                                     bin, line, after, "after the beat missed"));
            if (result.status == STATUS_HIT) begin
              hits++;
              hits_by_cycle[after] = hits_by_cycle.exists(after) ? hits_by_cycle[after] + 1 : 1;
            end
          end
          if (hits == 0)
            model.report($sformatf("fill_beat_store: %s, no load of line %h hit its line-fill buffer", bin, line));
          traffic.held_beats.delete(line);
          line_hit(1 - port, line);
          settle(20);
        end
      end
    end
    for (int after = -6; after <= 3; after++) points.push_back($sformatf("load %0d cycles after the beat", after));
    check_cover("fill_beat_store", points);
    histogram = "";
    foreach (hits_by_cycle[after]) histogram = {histogram, $sformatf(" %0d:%0d", after, hits_by_cycle[after])};
    $display("fill_beat_store: hits by load cycle after the beat%s", histogram);
  endtask

  // STORE AND LOAD ON ONE LINE
  task automatic run_store_load();
    load_result_t result;

    step("load 0 to 7 cycles after a store, with a second store behind it");
    pool(19'h21000, 3, 8'd60, 4);
    for (int distance = 0; distance < 8; distance++) begin
      for (int port = 0; port < 2; port++) begin
        line_t first;
        line_t second;
        first = traffic.pick(traffic.shared_lines);
        second = $urandom_range(1, 0) ? fresh_in_set(first) : traffic.pick(traffic.shared_lines);
        line_hit(port, first);
        u_store.post(first, 16'($urandom) | 16'h0101, random_line());
        u_store.post(second, 16'($urandom), random_line());
        cycles(distance + 1);
        load_hit(port, {first, 4'($urandom_range(15, 0))}, 4'($urandom_range(15, 0)), result);
        cycles(4);
      end
    end

    step("store then load d cycles later: same bytes, other bytes of the line, and the other bank");
    for (int distance = 0; distance < MEET_DISTANCES; distance++) begin
      for (int kind = 0; kind < 3; kind++) begin
        line_t       target;
        line_t       loaded;
        longint      store_cycle;
        int          actual;
        logic [1:0]  expected;
        int          port;
        string       what;
        target = fresh_line(distance % 2);
        loaded = kind == 2 ? fresh_line(1 - distance % 2) : target;
        port = (distance + kind) % 2;
        line_hit(0, target);
        if (kind == 2) line_hit(1, loaded);
        drain(4000);
        cycles(45);
        fork
          u_store.store_timed(target, 16'h00FF, random_line(), store_cycle);
          begin
            cycles(distance);
            load(port, {loaded, kind == 1 ? 4'h8 : 4'h0}, 4'h7, result);
          end
        join
        actual = int'(result.accept_cycle - store_cycle);
        case (kind)
          0: expected = meet_overlap(actual) == MEET_RETRY ? STATUS_RETRY : STATUS_HIT;
          1: expected = meet_bank_lost(actual) ? STATUS_RETRY : STATUS_HIT;
          default: expected = STATUS_HIT;
        endcase
        case (kind)
          0: what = "same bytes";
          1: what = "other bytes of the line";
          default: what = "other bank";
        endcase
        expect_status($sformatf("load%0d %0d cycles after a store, %s", port, actual, what), result, expected);
      end
    end

    step("back-to-back stores to one line, and to one set, under fill traffic");
    for (int round = 0; round < 6; round++) begin
      line_t target;
      target = fresh_line(round % 2);
      mixed(30, 0, 0, 40);
      for (int i = 0; i < 4; i++) u_store.post(target, 16'($urandom), random_line());
      for (int i = 0; i < 4; i++) u_store.post(fresh_in_set(target), 16'($urandom), random_line());
      u_store.post(target, 16'hFFFF, random_line());
      cycles(20);
      load_hit(round % 2, {target, 4'h0}, 4'hF, result);
    end
    drain(20000);

    step("stores to the victim set in each cycle around a fill");
    for (int offset = 0; offset < 14; offset++) begin
      line_t resident_a;
      line_t resident_b;
      line_t incoming;
      resident_a = fresh_line(offset % 2);
      resident_b = fresh_in_set(resident_a);
      incoming = fresh_in_set(resident_a);
      line_hit(0, resident_a);
      line_hit(1, resident_b);
      u_store.store(resident_a, 16'h00F0, random_line());
      u_store.store(resident_b, 16'h0F00, random_line());
      cycles(4);
      fork
        line_hit(0, incoming);
        begin
          cycles(offset);
          u_store.post(resident_a, 16'($urandom), random_line());
          u_store.post(resident_b, 16'($urandom), random_line());
          u_store.post(incoming, 16'($urandom), random_line());
        end
      join
      line_hit(1, resident_a);
      line_hit(0, resident_b);
      line_hit(1, incoming);
    end

    step("store-heavy traffic on few sets");
    pool(19'h22000, 4, 8'd90, 6);
    mixed(50, 60, 10, 15);
    traffic.store_full_percent = 15;
    cycles(3000);
    drain(20000);
    sweep();

    step("store_overlap_split: a store to the line 4 cycles before to 4 after a load, in each state of the queue");
    store_overlap_split();

    step("fill_beat_store: a fill beat and a store to its line around one cycle, with loads of the buffer");
    fill_beat_store();
    drain(20000);
    sweep();
  endtask

  // Loads each line until it hits, even lines on load 0 and odd lines on load 1, and waits for the end.
  task automatic fetch_lines(ref line_t lines[$]);
    foreach (lines[i]) begin
      if (bank_of(lines[i])) u_load1.post({lines[i], 4'h0}, 4'hF);
      else u_load0.post({lines[i], 4'h0}, 4'hF);
    end
    drain(40000);
  endtask

  // Two lines fill way 0 and then way 1 of every set of both banks, and a hit on way 0 makes way 1 the
  // one to replace. In the last set of each bank a later hit on way 1 turns it back.
  task automatic lru_every_set();
    line_t        first [$];
    line_t        second [$];
    line_t        third [$];
    load_result_t result;
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 256; set++) begin
        first.push_back(make_line(19'h50000, 8'(set), bank[0]));
        second.push_back(make_line(19'h50001, 8'(set), bank[0]));
        third.push_back(make_line(19'h50002, 8'(set), bank[0]));
      end
    end
    fetch_lines(first);
    fetch_lines(second);
    fetch_lines(first);
    line_hit(0, second[255]);
    line_hit(1, second[511]);
    drain(4000);
    fetch_lines(third);
    // The line expected to hit is loaded first, since the refill of the other one replaces a way.
    foreach (first[i]) begin
      line_t kept_line;
      line_t replaced_line;
      kept_line = i % 256 == 255 ? second[i] : first[i];
      replaced_line = i % 256 == 255 ? first[i] : second[i];
      load_settled(int'(bank_of(kept_line)), {kept_line, 4'h0}, 4'hF, result);
      expect_status($sformatf("replacement in set %0d of bank %0d, recently used line", set_of(kept_line),
                              bank_of(kept_line)), result, STATUS_HIT);
      load_settled(int'(bank_of(replaced_line)), {replaced_line, 4'h0}, 4'hF, result);
      expect_status($sformatf("replacement in set %0d of bank %0d, least recently used line", set_of(replaced_line),
                              bank_of(replaced_line)), result, STATUS_MISS);
    end
    drain(40000);
  endtask

  // A fill write makes the other way the one to replace. No load hits the filled line before the
  // next miss in its set, since the hit would set the same bit. The sets 17 * k take every value of
  // both halves of the set index in each bank.
  task automatic lru_after_fill();
    load_result_t result;
    bit           woken;
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 16; index++) begin
        line_t lines [4];
        foreach (lines[i]) lines[i] = make_line(19'h75000 + 19'(i), 8'(17 * index), bank[0]);
        line_hit(bank, lines[0]);
        line_hit(bank, lines[1]);
        line_hit(bank, lines[0]);
        for (int i = 2; i < 4; i++) begin
          load_settled(bank, {lines[i], 4'h0}, 4'hF, result);
          expect_status("fill before a replacement", result, STATUS_MISS);
          u_load0.wait_wake(400, woken);
          if (!woken) model.report($sformatf("fill before a replacement: no ld_wake after the miss of line %h", lines[i]));
        end
        load_settled(bank, {lines[2], 4'h0}, 4'hF, result);
        expect_status($sformatf("replacement after a fill write in set %0d of bank %0d, line filled first", 17 * index, bank),
                      result, STATUS_HIT);
        load_settled(bank, {lines[0], 4'h0}, 4'hF, result);
        expect_status($sformatf("replacement after a fill write in set %0d of bank %0d, line the fill left to replace",
                                17 * index, bank), result, STATUS_MISS);
        u_load0.wait_wake(400, woken);
      end
    end
  endtask

  // PROTOCOL MODEL CASES
  // Lines A and B share set 8'h10 of the even bank with tags 0 and 1, line C is in set 8'h20.
  localparam line_t CASE_A = 28'h0000020;
  localparam line_t CASE_B = 28'h0000220;
  localparam line_t CASE_C = 28'h0000040;
  localparam line_t CASE_D = 28'h0000420;         // tag 2 in the set of A and B
  localparam logic [15:0] WORD0 = 16'h00FF;
  localparam logic [15:0] WORD1 = 16'hFF00;

  // The bus interface unit answers in the earliest cycle allowed.
  task automatic case_start(input string name);
    step(name);
    drain(20000);
    mixed(0, 0, 0, 0);
    cycles(20);
  endtask

  // Loads each line until it hits, then a memory-test drain must find every stored byte in memory.
  task automatic case_end(input line_t lines[$]);
    traffic.held_beats.delete();
    traffic.evict_ready_percent = 100;
    foreach (lines[i]) line_hit(0, lines[i]);
    drain(20000);
    mbist_enter();
    mbist_leave();
  endtask

  task automatic wait_line_written_back(input line_t line, input longint after_seq, input string what);
    for (int i = 0; i < 2000 && model.backing_seq_of(line) <= after_seq; i++) cycles(1);
    if (model.backing_seq_of(line) <= after_seq)
      model.report($sformatf("%s: line %h was not written back", what, line));
  endtask

  function automatic int requests_of(input line_t line);
    return u_biu.requests_of.exists(line) ? u_biu.requests_of[line] : 0;
  endfunction

  // A store whose lookup is between RAM and MRG while the buffer is released must merge into it, so the
  // line's write-back carries the store before any fill request for the line.
  task automatic expect_merged(input line_t line, input longint memory_seq, input int requests,
                               input bit in_flight, input string what);
    for (int i = 0; i < 2000 && model.backing_seq_of(line) <= memory_seq; i++) begin
      if (in_flight && requests_of(line) != requests) begin
        model.report($sformatf("%s: line %h requested again before the write-back of the store", what, line));
        in_flight = 1'b0;
      end
      cycles(1);
    end
    if (model.backing_seq_of(line) <= memory_seq)
      model.report($sformatf("%s: line %h was not written back", what, line));
  endtask

  // A store accepted in cycle s is looked up from RAM in s+3 to MRG in s+6, and a release decided for a
  // load accepted in cycle t falls in t+4.
  function automatic bit lookup_at_release(input longint store_cycle, input longint load_cycle);
    return store_cycle + 3 <= load_cycle + 4 && load_cycle + 4 <= store_cycle + 6;
  endfunction

  // MC1: the kept buffer is released by a hitting load while a store to its line is in flight.
  task automatic case_release_by_hit();
    load_result_t result;
    bit           woken;
    longint       store_cycle;
    longint       memory_seq;
    int           requests;
    set_way_lock(2'b11);
    for (int distance = -1; distance <= 4; distance++) begin
      case_start($sformatf("MC1: kept buffer released by a hit, store to its line %0d cycles later", distance));
      load(0, {CASE_A, 4'h0}, 4'hF, result);
      expect_status("MC1: first load", result, STATUS_MISS);
      u_load0.wait_wake(400, woken);
      cycles(4);
      memory_seq = model.backing_seq_of(CASE_A);
      requests = requests_of(CASE_A);
      fork
        begin
          cycles(1);
          load(0, {CASE_A, 4'h0}, 4'hF, result);
        end
        begin
          cycles(1 + distance);
          u_store.store_timed(CASE_A, WORD0, random_line(), store_cycle);
        end
      join
      // A load behind an older store to its line retries and releases nothing
      if (distance >= 0) expect_status("MC1: load of the kept buffer", result, STATUS_HIT);
      expect_merged(CASE_A, memory_seq, requests,
                    result.status == STATUS_HIT && lookup_at_release(store_cycle, result.accept_cycle),
                    $sformatf("MC1 at distance %0d", distance));
      case_end('{CASE_A});
    end
    set_way_lock(2'b00);
  endtask

  // MC2: an aged kept buffer is released by a new miss while a store to its line is in flight.
  task automatic case_release_by_age();
    load_result_t result;
    bit           woken;
    longint       store_cycle;
    longint       memory_seq;
    int           requests;
    set_way_lock(2'b11);
    for (int distance = -1; distance <= 3; distance++) begin
      case_start($sformatf("MC2: aged kept buffer released by a miss, store to its line %0d cycles later", distance));
      load(0, {CASE_B, 4'h0}, 4'hF, result);
      expect_status("MC2: first load", result, STATUS_MISS);
      u_load0.wait_wake(400, woken);
      cycles(KEPT_RELEASE_CYCLES + 4);
      memory_seq = model.backing_seq_of(CASE_B);
      requests = requests_of(CASE_B);
      fork
        begin
          cycles(1);
          load(0, {CASE_A, 4'h0}, 4'hF, result);
        end
        begin
          cycles(1 + distance);
          u_store.store_timed(CASE_B, WORD0, random_line(), store_cycle);
        end
      join
      expect_status("MC2: miss with the other buffer reserved", result, STATUS_RETRY);
      expect_merged(CASE_B, memory_seq, requests, lookup_at_release(store_cycle, result.accept_cycle),
                    $sformatf("MC2 at distance %0d", distance));
      case_end('{CASE_B, CASE_A});
    end
    set_way_lock(2'b00);
  endtask

  // MC3 and MC15: a released kept buffer with stored bytes keeps matching until its eviction has left,
  // and a miss to its line waits for the eviction.
  task automatic case_release_with_stored_bytes(input bit miss_after);
    load_result_t result;
    bit           woken;
    longint       memory_seq;
    string        name;
    name = miss_after ? "MC15" : "MC3";
    case_start({name, ": kept buffer with stored bytes, eviction held back"});
    set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
    traffic.held_beats[CASE_A] = 2'b10;
    traffic.evict_ready_percent = 0;
    memory_seq = model.backing_seq_of(CASE_A);
    u_store.store(CASE_A, WORD1, random_line());
    u_load0.wait_wake(400, woken);
    if (!woken) model.report($sformatf("%s: no ld_wake for the kept buffer", name));
    fork
      begin
        if (miss_after) begin
          load(0, {CASE_A, 4'h0}, 4'hF, result);
          cycles(7);
          load(0, {CASE_A, 4'h0}, 4'hF, result);
        end else begin
          for (int i = 0; i < 12; i++) begin
            void'(u_load0.post_tagged({CASE_A, 4'h0}, 4'hF));
            cycles(1);
          end
          while (model.backing_seq_of(CASE_A) <= memory_seq) begin
            u_load0.load({CASE_A, 4'h8}, 4'h7, result);
          end
        end
      end
      begin
        cycles(10);
        traffic.evict_ready_percent = 100;
      end
    join
    wait_line_written_back(CASE_A, memory_seq, name);
    traffic.held_beats.delete();
    set_control(CONTROL_DEFAULT);
    case_end('{CASE_A});
  endtask

  // MC4: a released kept buffer keeps its number until both of its beats have come back.
  task automatic case_kept_number_reuse();
    load_result_t result;
    bit           woken;
    case_start("MC4: released kept buffer waits for its beats before its number is reused");
    set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
    traffic.held_beats[CASE_A] = 2'b11;
    u_store.store(CASE_A, 16'hFFFF, random_line());
    u_load0.wait_wake(400, woken);
    load(0, {CASE_A, 4'h0}, 4'hF, result);
    expect_status("MC4: load of the kept buffer", result, STATUS_HIT);
    cycles(2);
    fork
      begin
        load(0, {CASE_B, 4'h0}, 4'hF, result);
        expect_status("MC4: miss of the second line", result, STATUS_MISS);
      end
      begin
        cycles(1);
        load(0, {CASE_C, 4'h0}, 4'hF, result);
        expect_status("MC4: miss with every buffer taken", result, STATUS_RETRY);
      end
    join
    cycles(30);
    traffic.held_beats.delete();
    cycles(20);
    load_settled(0, {CASE_C, 4'h0}, 4'hF, result);
    expect_status("MC4: miss once the beats are back", result, STATUS_MISS);
    u_load0.wait_wake_or(100);
    if (u_biu.last_id.exists(CASE_C) && u_biu.last_id[CASE_C] != 2'd0)
      model.report($sformatf("MC4: line %h was fetched with id %0d, expected 0", CASE_C, u_biu.last_id[CASE_C]));
    set_control(CONTROL_DEFAULT);
    case_end('{CASE_A, CASE_B, CASE_C});
  endtask

  // MC5: store lookups that hit return their reserved buffers.
  task automatic case_hit_returns_reservation();
    load_result_t result_b;
    load_result_t result_c;
    case_start("MC5: a store lookup that hits returns its reserved buffer");
    line_hit(0, CASE_A);
    drain(2000);
    fork
      begin
        cycles(20);
        u_store.post(CASE_A, WORD0, random_line());
        cycles(2);
        u_store.post(CASE_A, WORD1, random_line());
      end
      begin
        cycles(30);
        load(0, {CASE_B, 4'h0}, 4'hF, result_b);
      end
      begin
        cycles(31);
        load(0, {CASE_C, 4'h0}, 4'hF, result_c);
      end
    join
    expect_status("MC5: load of B", result_b, STATUS_MISS);
    expect_status("MC5: load of C", result_c, STATUS_MISS);
    case_end('{CASE_A, CASE_B, CASE_C});
  endtask

  // MC6: two misses to one line one cycle apart allocate one buffer.
  task automatic case_two_misses();
    for (int port = 0; port < 2; port++) begin
      load_result_t first;
      load_result_t second;
      line_t        line;
      int           requests;
      line = CASE_B;
      case_start($sformatf("MC6: two misses to one line one cycle apart, the second on load %0d", port));
      requests = requests_of(line);
      fork
        load(0, {line, 4'h0}, 4'hF, first);
        begin
          cycles(1);
          load(port, {line, 4'h0}, 4'hF, second);
        end
      join
      expect_status("MC6: first miss", first, STATUS_MISS);
      expect_status("MC6: second miss", second, STATUS_RETRY);
      drain(2000);
      if (requests_of(line) != requests + 1)
        model.report($sformatf("MC6: %0d fill requests for line %h, expected 1", requests_of(line) - requests, line));
      case_end('{line});
    end
  endtask

  // MC7, MC9 and MC10: a store in flight to the set of a fill, and a load behind the pending store write.
  task automatic case_store_around_fill();
    load_result_t result;
    case_start("MC7: victim read waits for a store in flight to the set");
    fork
      load(0, {CASE_B, 4'h0}, 4'hF, result);
      begin
        cycles(1);
        load(0, {CASE_B, 4'h0}, 4'hF, result);
      end
      begin
        cycles(3);
        u_store.post(CASE_B, WORD0, random_line());
      end
    join
    line_hit(0, CASE_B);
    case_end('{CASE_B});

    case_start("MC9: no store lookup between a victim read and its fill write");
    line_hit(0, CASE_A);
    drain(2000);
    fork
      load(0, {CASE_B, 4'h0}, 4'hF, result);
      begin
        cycles(1);
        load(0, {CASE_B, 4'h0}, 4'hF, result);
      end
      begin
        cycles(2);
        u_store.post(CASE_A, WORD0, random_line());
        cycles(1);
        u_store.post(CASE_A, WORD1, random_line());
      end
    join
    case_end('{CASE_A, CASE_B});

    case_start("MC10: a load compares the pending store write in RAM, SEL and ALN");
    fork
      load(0, {CASE_B, 4'h0}, 4'hF, result);
      begin
        cycles(4);
        load(0, {CASE_A, 4'h0}, 4'hF, result);
      end
      begin
        cycles(6);
        u_store.post(CASE_B, WORD0, random_line());
      end
      begin
        cycles(8);
        load(0, {CASE_B, 4'h0}, 4'hF, result);
        if (result.status == STATUS_MISS) expect_status("MC10: load behind the store", result, STATUS_HIT);
      end
    join
    case_end('{CASE_A, CASE_B});
  endtask

  // MC11 and MC13: a buffer stops matching after its fill write and is freed only after both beats.
  task automatic case_late_beats();
    load_result_t result;
    bit           woken;
    case_start("MC11: buffer stops matching after its fill write");
    traffic.held_beats[CASE_A] = 2'b11;
    traffic.held_beats[CASE_B] = 2'b11;
    fork
      load(0, {CASE_B, 4'h0}, 4'hF, result);
      begin
        cycles(1);
        load(0, {CASE_A, 4'h0}, 4'hF, result);
      end
      begin
        cycles(2);
        u_store.post(CASE_A, 16'hFFFF, random_line());
      end
    join
    u_load0.wait_wake(400, woken);
    if (!woken) model.report("MC11: no ld_wake after the full-line store");
    u_store.store(CASE_A, WORD0, random_line());

    // The store waits for a free buffer, so the load retries until the beats are back.
    fork
      begin
        load_settled(0, {CASE_A, 4'h0}, 4'hF, result);
        expect_status("MC11: load after the fill write", result, STATUS_HIT);
      end
      begin
        cycles(20);
        traffic.held_beats.delete(CASE_A);
        cycles(10);
        traffic.held_beats.delete();
      end
    join
    case_end('{CASE_A, CASE_B});

    case_start("MC13: a written buffer is freed only after both beats");
    traffic.held_beats[CASE_B] = 2'b11;
    u_store.post(CASE_A, WORD1, random_line());
    cycles(1);
    u_store.post(CASE_B, 16'hFFFF, random_line());
    cycles(60);
    load_settled(0, {CASE_C, 4'h0}, 4'hF, result);
    expect_status("MC13: miss while buffer 1 waits for its beats", result, STATUS_MISS);
    cycles(20);
    traffic.held_beats.delete();
    case_end('{CASE_A, CASE_B, CASE_C});
  endtask

  // MC12: two stores to one line in consecutive cycles with the queue empty before.
  task automatic case_consecutive_stores();
    case_start("MC12: two stores to one line in consecutive cycles");
    line_hit(0, CASE_B);
    drain(2000);
    u_store.post(CASE_B, WORD0, random_line());
    u_store.post(CASE_B, WORD1, random_line());
    cycles(20);
    case_end('{CASE_B});
  endtask

  // MC8: the fill write waits for the victim's tag check, and a marked way is never chosen.
  task automatic case_marked_victim();
    logic [63:0] word;
    bit          woken;
    case_start("MC8: fill write waits for the victim's tag check");
    set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
    line_hit(0, CASE_A);
    drain(2000);
    mbist_enter();
    write_entry(CASE_A, 1, tag_entry(19'h0, 1'b0, 1'b1));
    u_mbist.finish();
    mbist_leave();
    model.errors_injected = 1'b1;
    model.forget_residents();
    u_store.store(CASE_B, 16'hFFFF, random_line());
    u_load0.wait_wake(400, woken);
    drain(2000);
    mbist_enter();
    u_mbist.read(macro_number(1'b0, MACRO_TAG), set_of(CASE_B), word);
    if (word[23:0] != tag_entry(tag_of(CASE_B), 1'b1, 1'b0) || word[47:24] != tag_entry(19'h0, 1'b0, 1'b1))
      model.report($sformatf("MC8: tag word of set %h is %h, expected line %h in way 0 and way 1 marked",
                             set_of(CASE_B), word[47:0], CASE_B));
    mbist_leave();

    step("MC8: with way 0 locked as well the buffer is kept");
    set_way_lock(2'b01);
    u_store.store(CASE_D, 16'h0FF0, random_line());
    u_load0.wait_wake(400, woken);
    line_hit(0, CASE_D);
    drain(2000);
    mbist_enter();
    u_mbist.read(macro_number(1'b0, MACRO_TAG), set_of(CASE_B), word);
    if (word[47:24] != tag_entry(19'h0, 1'b0, 1'b1) || word[23:0] != tag_entry(tag_of(CASE_B), 1'b1, 1'b0))
      model.report($sformatf("MC8: tag word of set %h is %h after the kept buffer", set_of(CASE_B), word[47:0]));
    mbist_leave();
    set_way_lock(2'b00);
    set_control(CONTROL_DEFAULT);
    send_command(COMMAND_RELEASE);
    cycles(1100);
    case_end('{CASE_B, CASE_D});
  endtask

  // MC14: rst_n between a fill request and its beats.
  task automatic case_reset_before_beats();
    load_result_t result;
    case_start("MC14: rst_n between a fill request and its beats");
    traffic.held_beats[CASE_A] = 2'b11;
    u_store.store(CASE_A, WORD1, random_line());
    for (int i = 0; i < 100 && !u_biu.requests_of.exists(CASE_A); i++) cycles(1);
    cycles(2);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    model.reset_clk_domain();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    traffic.held_beats.delete();
    wait_open(PORTS_OPEN_CYCLES + 40);
    load(0, {CASE_B, 4'h0}, 4'hF, result);
    expect_status("MC14: first load after rst_n", result, STATUS_MISS);
    u_load0.wait_wake_or(100);
    if (!u_biu.last_id.exists(CASE_B) || u_biu.last_id[CASE_B] != 2'd0)
      model.report("MC14: first fill request after rst_n did not use buffer 0");
    case_end('{CASE_A, CASE_B});
  endtask

  // Every counterexample of the protocol models, in the order of their numbers.
  task automatic run_protocol();
    case_release_by_hit();
    case_release_by_age();
    case_release_with_stored_bytes(1'b0);
    case_kept_number_reuse();
    case_hit_returns_reservation();
    case_two_misses();
    case_store_around_fill();
    case_marked_victim();
    case_late_beats();
    case_consecutive_stores();
    case_reset_before_beats();
    case_release_with_stored_bytes(1'b1);
  endtask

  // MISSES WITH BACK-PRESSURE
  task automatic run_miss_backpressure();
    load_result_t result;

    step("the replacement way in every set of both banks, after hits in other sets");
    lru_every_set();

    step("the replacement way after a fill write, in sets that take every value of both halves of the index");
    lru_after_fill();

    step("misses against a slow bus interface unit");
    pool(19'h31000, 8, 8'd20, 6);
    mixed(60, 25, 10, 75);
    cycles(3000);
    drain(30000);

    step("two misses to one line, one cycle apart, on each pair of ports");
    mixed(0, 0, 0, 50);
    for (int pair = 0; pair < 4; pair++) begin
      line_t target;
      int first_port;
      int second_port;
      target = fresh_line(pair % 2);
      first_port = pair / 2;
      second_port = pair % 2;
      fork
        load(first_port, {target, 4'h0}, 4'h7, result);
        begin
          cycles(1);
          load_hit(second_port, {target, 4'h8}, 4'h7, result);
        end
      join
      line_hit(first_port, target);
    end

    step("a load accepted in the ld_wake cycle finds the line");
    for (int round = 0; round < 4; round++) begin
      traffic.fill_beat_percent = 25 * (round + 1);
      load_through_wake(round % 2, fresh_line(round / 2 == 1), 1'b0, "ld_wake");
    end
    traffic.fill_beat_percent = 50;

    step("a full-line store miss whose buffer is written before its beats arrive, then reuse of the buffer");
    for (int round = 0; round < 3; round++) begin
      line_t stored;
      line_t other;
      line_t third;
      stored = fresh_line(round % 2);
      other = fresh_line(1 - round % 2);
      third = fresh_line(round % 2);
      traffic.fill_beat_percent = 0;
      u_store.store(stored, 16'hFFFF, random_line());
      cycles(30);
      line_hit(0, stored);
      u_store.store(stored, 16'h0FF0, random_line());
      fork
        line_hit(1, other);
        line_hit(0, third);
        begin
          cycles(60);
          traffic.fill_beat_percent = 100;
        end
      join
      line_hit(1, stored);

      // evict the stored line and fetch it again while its first beats may still be out
      traffic.fill_beat_percent = 0;
      u_store.store(stored, 16'hFFFF, random_line());
      cycles(20);
      u_store.store(fresh_in_set(stored), 16'hFFFF, random_line());
      u_store.store(fresh_in_set(stored), 16'hFFFF, random_line());
      cycles(40);
      fork
        line_hit(0, stored);
        begin
          cycles(80);
          traffic.fill_beat_percent = 100;
        end
      join
    end
    drain(20000);

    step("a miss to a line that sits in the victim line");
    for (int round = 0; round < 4; round++) begin
      line_t dirty;
      dirty = fresh_line(round % 2);
      line_hit(0, dirty);
      u_store.store(dirty, 16'h0FF0, random_line());
      cycles(20);
      traffic.evict_ready_percent = 0;
      u_load0.post({fresh_in_set(dirty), 4'h0}, 4'hF);
      u_load1.post({fresh_in_set(dirty), 4'h0}, 4'hF);
      cycles(80);
      fork
        load_hit(round % 2, {dirty, 4'h0}, 4'hF, result);
        begin
          cycles(5 + 9 * round);
          traffic.evict_ready_percent = 100;
        end
      join
      drain(4000);
    end

    step("replacement order: invalid way first, then the LRU way");
    begin
      line_t a;
      line_t b;
      line_t c;
      a = fresh_line(1'b0);
      b = fresh_in_set(a);
      c = fresh_in_set(a);
      mixed(0, 0, 0, 0);
      cycles(50);
      load_miss(0, a, "replacement: first line");
      load_miss(0, b, "replacement: second line");
      expect_load(1, a, STATUS_HIT, "replacement: first line after the second fill");
      load_miss(1, c, "replacement: third line");
      expect_load(0, a, STATUS_HIT, "replacement: recently used line kept");
      expect_load(0, b, STATUS_MISS, "replacement: least recently used line replaced");
      expect_load(1, c, STATUS_MISS, "replacement: line filled before the last fill");
      expect_load(0, b, STATUS_HIT, "replacement: refilled line");
    end
    drain(20000);

    step("lru_hit_at_fill: a hit on the LRU way from 3 cycles before the victim read to 2 after it");
    lru_hit_at_fill();
    drain(20000);

    step("kept_store: a store merging into a kept buffer in each cycle around its completion");
    kept_store();
    drain(20000);
    sweep();
  endtask

  // A set holds an older and a newer line, so its LRU bit names the older one, and a third line misses. Load 1
  // reads another line of the bank in every cycle, and its lost-bank retries show the victim read in cycle n and
  // the fill write in n+4. Load 0 hits the older line with its SEL at n + offset, and the LRU bit read as the
  // buffer is taken decides which line goes. The first round has no hit and measures the cycles from the miss to n.
  task automatic lru_hit_at_fill();
    string  points [$];
    int     lead;
    lead = -1;
    for (int offset = -3; offset <= 2; offset++) points.push_back($sformatf("offset %0d", offset));
    for (int round = 0; round < 13; round++) begin
      line_t        older;
      line_t        newer;
      line_t        incoming;
      line_t        probe;
      int           offset;
      int           probe_tags [$];
      int           incoming_tag;
      int           older_tag;
      longint       incoming_cycle;
      longint       older_cycle;
      bit           older_hit;
      longint       lost [$];
      longint       victim_read;
      longint       last_beat;
      string        what;
      load_result_t result;
      logic         bank;
      bank = round[0];
      offset = round == 0 ? 99 : (round - 1) / 2 - 3;
      older = fresh_line(bank);
      newer = fresh_in_set(older);
      incoming = fresh_in_set(older);
      probe = fresh_line(bank);
      while (set_of(probe) == set_of(older)) probe = fresh_line(bank);
      mixed(0, 0, 0, 0);
      line_hit(0, older);
      line_hit(0, newer);
      line_hit(1, probe);
      settle(40);

      for (int i = 0; i < 80; i++) probe_tags.push_back(u_load1.post_tagged({probe, 4'h0}, 4'hF));
      cycles(2);
      incoming_tag = u_load0.post_tagged({incoming, 4'h0}, 4'hF);
      older_tag = -1;
      if (lead >= 0) begin
        cycles(lead + offset - 3);
        older_tag = u_load0.post_tagged({older, 4'h0}, 4'h7);
      end

      u_load0.wait_result(incoming_tag, result);
      expect_status("lru_hit_at_fill: incoming line", result, STATUS_MISS);
      incoming_cycle = result.accept_cycle;
      older_hit = 1'b0;
      if (older_tag >= 0) begin
        u_load0.wait_result(older_tag, result);
        older_cycle = result.accept_cycle;
        older_hit = result.status == STATUS_HIT;

        // In this quiet set the older line retries only when the fill path holds the bank at its ARB.
        if (result.status == STATUS_RETRY) lost.push_back(older_cycle + 1);
      end

      // Load 1 is refused the bank in the cycles in which load 0 asks for it.
      foreach (probe_tags[i]) begin
        u_load1.wait_result(probe_tags[i], result);
        if (result.status == STATUS_RETRY && result.accept_cycle != incoming_cycle
            && !(older_tag >= 0 && result.accept_cycle == older_cycle))
          lost.push_back(result.accept_cycle + 1);
      end
      lost.sort();
      if (lost.size() != 2 || lost[1] - lost[0] != 4) begin
        model.report($sformatf("lru_hit_at_fill: bank %0d lost to the fill path at ARB in cycles %p, expected the victim read and the fill write 4 cycles later",
                               bank, lost));
        settle(40);
        continue;
      end
      victim_read = lost[0];
      if (lead < 0) lead = int'(victim_read - incoming_cycle);
      last_beat = u_biu.beat_cycle[word_key(incoming, 1'b0)];
      if (u_biu.beat_cycle[word_key(incoming, 1'b1)] > last_beat) last_beat = u_biu.beat_cycle[word_key(incoming, 1'b1)];
      if (older_tag >= 0 && older_cycle + 3 - victim_read >= -3 && older_cycle + 3 - victim_read <= 2)
        cover_bin("lru_hit_at_fill", $sformatf("offset %0d", older_cycle + 3 - victim_read));
      settle(40);

      // A hit whose SEL is no later than the last beat's cycle comes before the buffer is full, so it counts, and
      // one whose SEL is in or after the victim read's cycle comes after the buffer was taken. In between the
      // interface leaves the cycle of the take open, so only one of the two lines may be left.
      what = older_tag < 0 ? $sformatf("lru_hit_at_fill: bank %0d, no hit", bank)
                           : $sformatf("lru_hit_at_fill: bank %0d, hit with SEL %0d cycles from the victim read", bank,
                                       older_cycle + 3 - victim_read);
      if (older_hit && older_cycle + 3 <= last_beat) begin
        expect_load(0, older, STATUS_HIT, {what, ", older line"});
        expect_load(0, newer, STATUS_MISS, {what, ", newer line"});
      end else if (!older_hit || older_cycle + 3 >= victim_read) begin
        expect_load(0, newer, STATUS_HIT, {what, ", newer line"});
        expect_load(0, older, STATUS_MISS, {what, ", older line"});
      end else begin
        cycles(45);
        load_settled(0, {older, 4'h0}, 4'hF, result);
        if (result.status == STATUS_HIT)
          expect_load(0, newer, STATUS_MISS, {what, ", newer line after the older one hit"});
        else
          u_load0.wait_wake_or(200);
      end
    end
    check_cover("lru_hit_at_fill", points);
  endtask

  // A load misses a line whose buffer will be kept, and a store to the line is accepted spacing cycles after
  // it, with a second store gap cycles after the first when gap is positive. Loads of the line follow from
  // ld_wake on. Memory must receive every store before the buffer can leave, so no fill request for the line
  // may come before the write-back of the last store, and the line fetched again afterwards must hold them.
  task automatic kept_store_case(input string what, input int spacing, input int gap, input logic [15:0] enables,
                                 input logic [15:0] second_enables, output bit on_time);
    line_t        line;
    load_result_t result;
    longint       store_cycle;
    longint       second_cycle;
    longint       load_cycle;
    longint       store_seq;
    int           tags [$];
    line = fresh_line(1'(spacing + gap));
    settle(8);
    second_cycle = -1;
    fork
      load(0, {line, 4'h0}, 4'hF, result);
      begin
        cycles(spacing);
        u_store.store_timed(line, enables, changed_line(line), store_cycle);
      end
      begin
        if (gap > 0) begin
          cycles(spacing + gap);
          u_store.store_timed(line, second_enables, changed_line(line), second_cycle);
        end
      end
    join
    load_cycle = result.accept_cycle;
    what = $sformatf("kept_store: %s, store of be %h %0d cycles after the load", what, enables, store_cycle - load_cycle);
    if (gap > 0)
      what = $sformatf("%s and of be %h %0d cycles after it", what, second_enables, second_cycle - store_cycle);
    // A second store accepted up to 3 cycles after the load reserves the other buffer before the load allocates.
    if (!(result.status == STATUS_RETRY && gap > 0 && spacing + gap <= 3))
      expect_status({what, ", first load"}, result, STATUS_MISS);
    store_seq = model.history[line][$].seq;

    for (int i = 0; i < 400 && last_wake_cycle <= load_cycle; i++) cycles(1);
    if (last_wake_cycle <= load_cycle) model.report($sformatf("%s: no ld_wake", what));

    // Every hit on the kept buffer before the write-back must leave it in place.
    for (int i = 0; i < 400 && model.backing_seq_of(line) < store_seq; i++) begin
      if (requests_of(line) > 1) break;
      if (i % 3 == 0) tags.push_back(u_load0.post_tagged({line, 4'h0}, 4'hF));
      cycles(1);
    end
    if (model.backing_seq_of(line) < store_seq && requests_of(line) > 1)
      model.report($sformatf("%s: line %h requested again before its stores were written back", what, line));
    else if (model.backing_seq_of(line) < store_seq)
      model.report($sformatf("%s: line %h was not written back with its stores", what, line));
    foreach (tags[i]) u_load0.wait_result(tags[i], result);
    line_hit(0, line);
    line_hit(0, line);
    on_time = store_cycle - load_cycle == spacing && (gap <= 0 || second_cycle - store_cycle == gap);
  endtask

  // With both ways locked or allocation off, the bus interface unit sends beat 0 and beat 1 in consecutive
  // cycles from latency cycles after the request. A single store is accepted from latency - 1 to latency + 7
  // cycles after the load, so its merge falls in every cycle around the one in which the buffer is kept. Then
  // a store that merges before the buffer is kept is followed by a second one 2 to 14 cycles later, whose merge
  // falls in every cycle around the first write-back.
  task automatic kept_store();
    string points [$];
    string settings [2];
    bit    on_time;
    settings = '{"both ways locked", "allocation off"};
    mixed(0, 0, 0, 0);
    traffic.beats_in_order = 1'b1;
    for (int setting = 0; setting < 2; setting++) begin
      if (setting == 0) set_way_lock(2'b11);
      else set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
      for (int latency = 1; latency <= 5; latency++) begin
        traffic.fill_latency = latency;
        for (int spacing = latency - 1; spacing <= latency + 7; spacing++) begin
          for (int full = 0; full < 2; full++) begin
            string bin;
            bin = $sformatf("%s, beats after %0d, store at latency %0d, %s", settings[setting], latency,
                            spacing - latency, full ? "whole line" : "part of the line");
            points.push_back(bin);
            kept_store_case($sformatf("%s, beats %0d cycles after the request", settings[setting], latency), spacing, 0,
                            full ? 16'hFFFF : some_bytes(16'h7FFE), 16'h0000, on_time);
            if (on_time) cover_bin("kept_store", bin);
          end
        end
      end
      for (int latency = 1; latency <= 5; latency += 4) begin
        traffic.fill_latency = latency;
        for (int gap = 2; gap <= 14; gap++) begin
          string bin;
          bin = $sformatf("%s, beats after %0d, second store after %0d", settings[setting], latency, gap);
          points.push_back(bin);
          kept_store_case($sformatf("%s, beats %0d cycles after the request", settings[setting], latency), latency - 1,
                          gap, 16'h00F0, some_bytes(16'h7F0F), on_time);
          if (on_time) cover_bin("kept_store", bin);
        end
      end
      if (setting == 0) set_way_lock(2'b00);
      else set_control(CONTROL_DEFAULT);
    end
    traffic.fill_latency = 1;
    traffic.beats_in_order = 1'b0;
    check_cover("kept_store", points);
  endtask


  // BEHAVIOUR CHECKS
  // Fetches a line until it hits, then loads it again: a second hit means the line was written to the array.
  task automatic check_installed(input line_t line, input bit expected, input string what);
    load_result_t result;
    line_hit(0, line);
    cycles(45);
    load_settled(0, {line, 4'h0}, 4'hF, result);
    if (expected && result.status != STATUS_HIT)
      model.report($sformatf("%s: line %h not kept in the array, second load %s", what, line,
                             status_name(result.status)));
    if (!expected && result.status != STATUS_MISS)
      model.report($sformatf("%s: line %h was written to the array, second load %s", what, line,
                             status_name(result.status)));
    if (result.status == STATUS_MISS) line_hit(0, line);
  endtask

  // Presents a load on each port and possibly a store while rst_n is low, so they meet the first open cycle.
  // With asserted set, rst_n already fell and the model was reset by the caller.
  task automatic first_access_after_reset(input int length, input bit with_store, input bit settled = 1'b1,
                                          input bit asserted = 1'b0);
    line_t        first;
    line_t        second;
    line_t        stored;
    load_result_t result0;
    load_result_t result1;
    realtime      fall_time;
    bit           walk;
    first = fresh_line(1'b0);
    second = fresh_line(1'b1);
    stored = fresh_line($urandom_range(1, 0));
    if (!asserted) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b0;
      model.reset_clk_domain();
    end
    fall_time = $realtime;
    traffic.quiet();
    fork
      u_load0.load({first, 4'h0}, 4'hF, result0);
      u_load1.load({second, 4'h4}, 4'h7, result1);
      if (with_store) u_store.store(stored, 16'($urandom), random_line());
      begin
        repeat (length) @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        walk = note_repeated_command(fall_time);
        model.alloc_enable = u_ring.control[0];
        model.ecc_enable = u_ring.control[1];
        model.parity_enable = u_ring.control[2];
        model.retain = u_ring.control[3];
        model.way_lock = u_ring.way_lock[1:0];
        model.settings_settled = settled;
      end
    join
    if (!with_store && !(walk && result0.status == STATUS_RETRY))
      expect_status("first load 0 after rst_n", result0, STATUS_MISS);
    if (!with_store && !(walk && result1.status == STATUS_RETRY))
      expect_status("first load 1 after rst_n", result1, STATUS_MISS);
    line_hit(0, first);
    line_hit(1, second);
    if (!with_store && u_biu.first_id != 0)
      model.report($sformatf("first fill request after rst_n came from buffer %0d, not 0", u_biu.first_id));
    if (with_store) line_hit(0, stored);
  endtask

  // Fetches a line whose low word comes poisoned from the bus interface unit and loads it until the
  // uncorrectable count has seen it, then returns the count.
  task automatic make_uncorrectable_count(input line_t poisoned, output logic [15:0] count);
    traffic.poison_lines[poisoned] = 2'b01;
    for (int i = 0; i < 4; i++) begin
      load_result_t result;
      load(0, {poisoned, 4'h0}, 4'h7, result);
      u_load0.wait_wake_or(60);
      cycles(4);
    end
    traffic.poison_lines.delete();
    settle_logs();
    u_ring.read_register(REG_UNCORRECTABLE, count);
  endtask

  // rst_n falls in each stage of a store and of a load of its line accepted in the next cycle, with a load of
  // the other bank beside it, late in the cycle so the request registers hold them. After the initialization
  // the first access misses, and the stored line misses too: its store is lost with the queue, the pending
  // store write or the tags.
  task automatic reset_in_stage();
    string store_stages [10];
    string load_stages [9];
    string points [$];
    store_stages = '{"port", "queue", "ARB", "RAM", "SEL", "ALN", "MRG", "pending store write", "array", "array"};
    load_stages = '{"REQ", "ARB", "RAM", "SEL", "ALN", "OUT", "flag cycle", "done", "done"};
    for (int stage = 1; stage <= 9; stage++) begin
      line_t        stored;
      line_t        beside;
      longint       store_cycle;
      longint       reset_cycle;
      int           tags [2];
      load_result_t result;
      stored = fresh_line(stage % 2 == 1);
      beside = fresh_line(stage % 2 == 0);
      mixed(0, 0, 0, 0);
      line_hit(0, stored);
      line_hit(1, beside);
      settle(20);
      fork
        u_store.store_timed(stored, some_bytes(16'hFFFF), changed_line(stored), store_cycle);
        begin
          cycles(1);
          tags[0] = u_load0.post_tagged({stored, 4'h0}, 4'hF);
          tags[1] = u_load1.post_tagged({beside, 4'h0}, 4'hF);
        end
        begin
          cycles(stage + 1);
          @(negedge clk);
          #(1.0);
          rst_n = 1'b0;
          reset_cycle = model.cycle;
          model.reset_clk_domain();
        end
      join
      u_load0.wait_result(tags[0], result);
      if (reset_cycle - store_cycle >= 0 && reset_cycle - store_cycle <= 9)
        cover_bin("reset_in_stage", $sformatf("store in %s", store_stages[reset_cycle - store_cycle]));
      if (reset_cycle - result.accept_cycle >= 0 && reset_cycle - result.accept_cycle <= 8)
        cover_bin("reset_in_stage", $sformatf("load in %s", load_stages[reset_cycle - result.accept_cycle]));
      u_load1.wait_result(tags[1], result);

      // The reset falls late in a cycle, so one more edge keeps it at the minimum length.
      first_access_after_reset(RESET_CLK_CYCLES + 1, stage % 2, 1'b1, 1'b1);
      load_settled(int'(bank_of(stored)), {stored, 4'h0}, 4'hF, result);
      expect_status($sformatf("reset_in_stage: line %h stored %0d cycles before rst_n", stored,
                              reset_cycle - store_cycle), result, STATUS_MISS);
      line_hit(int'(bank_of(stored)), stored);
      line_hit(int'(bank_of(beside)), beside);
    end
    for (int stage = 1; stage <= 8; stage++) points.push_back($sformatf("store in %s", store_stages[stage]));
    for (int stage = 0; stage <= 6; stage++) points.push_back($sformatf("load in %s", load_stages[stage]));
    check_cover("reset_in_stage", points);
  endtask

  // RESET OF THE CLK DOMAIN ALONE
  task automatic run_reset_clk();
    pool(19'h41000, 4, 8'd30, 6);

    step("error logs read zero from 620 ns after the release of rst_n");
    for (int round = 0; round < 2; round++) begin
      logic [15:0] count;
      logic [15:0] value;
      bit          answered;
      int          edge_index;
      int          tag;
      logic [7:0]  register;
      realtime     first_edge;
      make_uncorrectable_count(fresh_line(round[0]), count);
      if (count == 16'h0000) model.report("reset_clk: loads of a poisoned word were not counted");
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b0;
      model.reset_clk_domain();
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b1;
      @(posedge clk);
      first_edge = $realtime;
      register = round == 0 ? REG_UNCORRECTABLE : REG_FIRST_HIGH;
      u_ring.post_sampled_from(ring_message(KIND_READ, RING_NODE, register, 16'h0000), first_edge + RESET_LOGS_NS, tag);
      u_ring.wait_response(tag, value, answered, edge_index);
      if (!answered || value != 16'h0000)
        model.report($sformatf("reset_clk: log register %h reads %h (answered %b) 620 ns after rst_n", register, value,
                               answered));
      wait_open(PORTS_OPEN_CYCLES + 40);
    end

    step("in mid-traffic, at random points");
    for (int round = 0; round < 4; round++) begin
      mixed(60, 30, 10, 30);
      cycles($urandom_range(600, 100));
      first_access_after_reset(RESET_CLK_CYCLES, round % 2);
    end

    step("with a fill beat delivered and the other still out");
    for (int round = 0; round < 3; round++) begin
      mixed(60, 20, 10, 50);
      for (int i = 0; i < 4000 && !u_biu.half_delivered(); i++) cycles(1);
      if (!u_biu.half_delivered()) model.report("reset_clk: no fill with one beat out was seen");
      first_access_after_reset(RESET_CLK_CYCLES, 1'b0);
    end

    step("between the beats of an eviction");
    for (int round = 0; round < 3; round++) begin
      mixed(60, 50, 10, 0);
      traffic.evict_ready_percent = 30;
      for (int i = 0; i < 6000 && !u_biu.evict_open; i++) cycles(1);
      if (!u_biu.evict_open) model.report("reset_clk: no eviction between its beats was seen");
      first_access_after_reset(RESET_CLK_CYCLES, 1'b1);
    end

    step("1 to 8 cycles after a store, while it is in the pipeline or the pending store write");
    for (int distance = 1; distance <= 8; distance++) begin
      line_t target;
      target = traffic.pick(traffic.shared_lines);
      mixed(40, 0, 0, 0);
      line_hit(0, target);
      u_store.store(target, 16'($urandom), random_line());
      cycles(distance - 1);
      first_access_after_reset(RESET_CLK_CYCLES, 1'b0);
    end

    step("rst_n with test_mode 1, which takes out the reset synchronizers");
    for (int round = 0; round < 2; round++) begin
      mixed(50, 20, 10, 20);
      cycles($urandom_range(400, 100));
      test_mode = 1'b1;
      model.reset_bypassed = 1'b1;
      first_access_after_reset(RESET_CLK_CYCLES, round[0]);
      test_mode = 1'b0;
      model.reset_bypassed = 1'b0;
    end

    step("in each cycle of a settings transfer: the clk side must come back with the ring's word");
    for (int offset = 0; offset < 72; offset++) begin
      logic [1:0] lock;
      lock = offset % 2 ? 2'b11 : 2'b00;
      traffic.quiet();
      model.settings_settled = 1'b0;
      model.forget_residents();
      fork
        u_ring.write_register(REG_WAY_LOCK, {14'h0, lock});
        begin
          cycles(offset);
          first_access_after_reset(RESET_CLK_CYCLES, 1'b0, 1'b0);
        end
      join

      // The write was sampled at most a few hundred ns from the reset, so it is in place once the ports are open.
      model.way_lock = lock;
      if (lock != 2'b00) model.kept_possible = 1'b1;
      model.settings_settled = 1'b1;
      check_installed(fresh_line(offset % 4 < 2), lock == 2'b00, "way lock after rst_n");
    end
    set_way_lock(2'b00);

    step("clear and release commands just before rst_n, which may act again after it");
    for (int offset = 0; offset < 12; offset++) begin
      int tag;
      traffic.quiet();
      tag = u_ring.post(ring_message(KIND_WRITE, RING_NODE, REG_COMMAND, COMMAND_CLEAR | COMMAND_RELEASE));
      model.fill_activity(model.cycle, model.cycle + RELEASE_WALK_CYCLES);
      cycles(9 * offset);
      first_access_after_reset(RESET_CLK_CYCLES, offset % 3 == 2);
      settle_logs();
      check_register(REG_CORRECTED, 16'h0000, "corrected count after a command and rst_n");
      check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count after a command and rst_n");
    end

    mixed(50, 30, 10, 20);
    cycles(800);
    drain(20000);
    sweep();

    step("reset_in_stage: rst_n in each stage of a load and a store, then the first access");
    reset_in_stage();
    drain(20000);
    sweep();
  endtask

  // RESET OF THE RING ALONE
  // Reads are queued to be sampled at the last edge of the reset and the nine after it.
  task automatic ring_reset_reading(input logic [15:0] count, input line_t first_error);
    logic [7:0]  registers [3];
    logic [15:0] expected [3];
    int          tags [$];
    realtime     due;
    registers = '{REG_UNCORRECTABLE, REG_CONTROL, REG_FIRST_LOW};
    expected = '{count, CONTROL_DEFAULT, first_error[15:0]};
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b0;
    model.settings_settled = 1'b0;
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);
    #(1.0);
    for (int i = 0; i < 10; i++)
      tags.push_back(u_ring.post(ring_message(KIND_READ, RING_NODE, registers[i % 3], 16'h0000)));
    repeat (2) @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b1;
    due = $realtime + real'(SETTINGS_RING_CYCLES) * ring_period_ns + real'(SETTINGS_CLK_CYCLES) * clk_period_ns;
    fork
      begin
        #(due - $realtime);
        @(posedge clk);
        #(DRIVE_DELAY);
        model.alloc_enable = 1'b1;
        model.ecc_enable = 1'b1;
        model.parity_enable = 1'b1;
        model.retain = 1'b0;
        model.way_lock = 2'b00;
        model.settings_settled = 1'b1;
      end
      foreach (tags[i]) begin
        logic [15:0] value;
        bit          answered;
        int          edge_index;
        u_ring.wait_response(tags[i], value, answered, edge_index);
        if (answered && edge_index <= RING_LOST_EDGES)
          model.report($sformatf("reset_ring: read sampled at edge %0d after the release was answered", edge_index));
        if (!answered && edge_index > RING_LOST_EDGES)
          model.report($sformatf("reset_ring: read sampled at edge %0d after the release was dropped", edge_index));
        if (answered && edge_index > LOG_ZERO_LAST_EDGE && value != expected[i % 3])
          model.report($sformatf("reset_ring: register %h read at edge %0d after the release gives %h, expected %h",
                                 registers[i % 3], edge_index, value, expected[i % 3]));
      end
    join
  endtask

  // RESET OF THE RING ALONE
  task automatic run_reset_ring();
    line_t       poisoned;
    logic [15:0] count;

    step("an uncorrectable count to carry over the ring resets");
    poisoned = fresh_line(1'b0);
    reserved_sets.push_back(set_key(poisoned));
    make_uncorrectable_count(poisoned, count);
    if (count == 16'h0000) model.report("reset_ring: loads of a poisoned word in the array were not counted");
    check_register(REG_FIRST_LOW, poisoned[15:0], "first uncorrectable address");
    check_register(REG_FIRST_HIGH, {1'b1, 3'b000, poisoned[27:16]}, "first uncorrectable address");

    step("in each ring cycle of a settings transfer, with traffic going on");
    pool(19'h42000, 4, 8'd30, 6);
    for (int offset = 0; offset < 16; offset++) begin
      logic [15:0] written;
      mixed(40, 20, 10, 20);
      written = offset % 2 ? (CONTROL_DEFAULT & ~CONTROL_ALLOC) : CONTROL_DEFAULT;
      model.settings_settled = 1'b0;
      model.forget_residents();
      if (!written[0]) model.kept_possible = 1'b1;
      fork
        u_ring.write_register(REG_CONTROL, written);
        begin
          u_ring.wait_cycles(offset);
          ring_reset_reading(count, poisoned);
        end
      join
      check_register(REG_CONTROL, CONTROL_DEFAULT, "control after ring_rst_n");
      check_register(REG_UNCORRECTABLE, count, "uncorrectable count kept over ring_rst_n");
      drain(20000);
      check_installed(fresh_line(offset % 2), 1'b1, "allocation after ring_rst_n");
    end

    step("ring_rst_n with test_mode 1, which takes out the node's reset synchronizer");
    for (int round = 0; round < 2; round++) begin
      int tags [$];
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
      test_mode = 1'b1;
      u_ring.bypassed = 1'b1;
      ring_rst_n = 1'b0;
      model.settings_settled = 1'b0;
      repeat (RESET_RING_CYCLES - 1) @(posedge ring_clk);
      #(1.0);
      for (int i = 0; i < 4; i++)
        tags.push_back(u_ring.post(ring_message(KIND_READ, RING_NODE, i % 2 ? REG_WAY_LOCK : REG_CONTROL, 16'h0000)));
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
      ring_rst_n = 1'b1;
      foreach (tags[i]) begin
        logic [15:0] value;
        bit          answered;
        int          edge_index;
        u_ring.wait_response(tags[i], value, answered, edge_index);
        if (edge_index > 0 && !answered)
          model.report($sformatf("reset_ring: with test_mode 1 a read sampled at edge %0d after the release was dropped",
                                 edge_index));
        else if (edge_index > 0)
          cover_bin("test_mode_ring", $sformatf("edge %0d", edge_index));
      end
      u_ring.wait_cycles(SETTINGS_RING_CYCLES + 1);
      test_mode = 1'b0;
      u_ring.bypassed = 1'b0;
      settle_settings();
      model.alloc_enable = 1'b1;
      model.ecc_enable = 1'b1;
      model.parity_enable = 1'b1;
      model.retain = 1'b0;
      model.way_lock = 2'b00;
      model.settings_settled = 1'b1;
      check_register(REG_CONTROL, CONTROL_DEFAULT, "control after ring_rst_n with test_mode 1");
    end
    check_cover("test_mode_ring", '{"edge 1", "edge 2"});

    drain(20000);
    sweep();
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    for (int round = 0; round < 6; round++) begin
      pool(19'h43000 + 19'(round * 16), 3, 8'($urandom), 6);
      mixed(20 + 10 * round, 10 + 5 * round, 10, 10 * round);
      cycles($urandom_range(1500, 100));
      case (round % 3)
        0: set_way_lock(2'b11);
        1: set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
        default: begin
          set_way_lock(2'b01);
          set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
        end
      endcase
      cycles($urandom_range(300, 0));
      fork
        begin
          line_t        first;
          line_t        second;
          load_result_t result0;
          load_result_t result1;
          first = fresh_line(1'b0);
          second = fresh_line(1'b1);
          cycles(1);
          fork
            u_load0.load({first, 4'h0}, 4'hF, result0);
            u_load1.load({second, 4'h0}, 4'hF, result1);
          join
          expect_status("first load 0 after both resets", result0, STATUS_MISS);
          expect_status("first load 1 after both resets", result1, STATUS_MISS);
        end
        begin
          traffic.quiet();
          both_reset();
        end
      join
      check_register(REG_CONTROL, CONTROL_DEFAULT, "control after both resets");
      check_register(REG_WAY_LOCK, 16'h0000, "way_lock after both resets");
      check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count after both resets");
      drain(20000);
      check_installed(fresh_line(round % 2), 1'b1, "allocation after both resets");
    end
    mixed(50, 30, 10, 20);
    cycles(800);
    drain(20000);
    sweep();
  endtask

  // SETTINGS THROUGH THE RING
  task automatic run_ring_settings();
    load_result_t result;

    step("reset values, unused bits and other registers");
    check_register(REG_CONTROL, CONTROL_DEFAULT, "control reset value");
    check_register(REG_WAY_LOCK, 16'h0000, "way_lock reset value");
    check_register(REG_CORRECTED, 16'h0000, "corrected count reset value");
    check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count reset value");
    check_register(REG_PARITY, 16'h0000, "parity count reset value");
    check_register(REG_FIRST_LOW, 16'h0000, "first error reset value");
    check_register(REG_FIRST_HIGH, 16'h0000, "first error reset value");
    check_register(REG_COMMAND, 16'h0000, "command");
    check_register(8'h08, 16'h0000, "unused register");
    check_register(8'hFF, 16'h0000, "unused register");
    u_ring.write_register(8'h40, 16'hFFFF);
    check_register(8'h40, 16'h0000, "unused register after a write");
    u_ring.write_register(REG_CONTROL, 16'hFFF7);
    check_register(REG_CONTROL, 16'h0007, "control unused bits");
    u_ring.write_register(REG_WAY_LOCK, 16'hFFFC);
    check_register(REG_WAY_LOCK, 16'h0000, "way_lock unused bits");
    u_ring.write_register(REG_COMMAND, COMMAND_CLEAR);
    check_register(REG_COMMAND, 16'h0000, "command after a write");
    settle_settings();

    step("way 0 locked: the line in way 0 stays, the others share way 1");
    for (int locked = 0; locked < 2; locked++) begin
      line_t a;
      line_t b;
      line_t c;
      a = fresh_line(locked[0]);
      b = fresh_in_set(a);
      c = fresh_in_set(a);
      load_miss(0, a, "way lock: first line");
      load_miss(1, b, "way lock: second line");
      set_way_lock(locked == 0 ? 2'b01 : 2'b10);
      load_miss(0, c, "way lock: third line");
      expect_load(1, locked == 0 ? a : b, STATUS_HIT, "way lock: line in the locked way");
      expect_load(0, locked == 0 ? b : a, STATUS_MISS, "way lock: line in the free way replaced");
      expect_load(1, c, STATUS_MISS, "way lock: line in the free way replaced again");
      expect_load(0, locked == 0 ? a : b, STATUS_HIT, "way lock: line in the locked way");
      set_way_lock(2'b00);
    end

    step("both ways locked: hits go on, new lines are kept in their buffer once");
    begin
      line_t a;
      line_t fresh;
      a = fresh_line(1'b1);
      line_hit(0, a);
      set_way_lock(2'b11);
      fresh = fresh_in_set(a);
      check_installed(fresh, 1'b0, "both ways locked");
      expect_load(1, a, STATUS_HIT, "both ways locked: resident line");
      set_way_lock(2'b00);
    end

    step("allocation off while misses are out: buffers allocated before keep their fill write");
    begin
      line_t early0;
      line_t early1;
      line_t late;
      early0 = fresh_line(1'b0);
      early1 = fresh_line(1'b1);
      late = fresh_line(1'b0);
      traffic.fill_beat_percent = 0;
      load(0, {early0, 4'h0}, 4'hF, result);
      expect_status("allocation off: early miss", result, STATUS_MISS);
      load(1, {early1, 4'h0}, 4'hF, result);
      expect_status("allocation off: early miss", result, STATUS_MISS);
      set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
      traffic.fill_beat_percent = 100;
      cycles(40);
      check_installed(early0, 1'b1, "allocation off: buffer allocated with allocation on");
      check_installed(early1, 1'b1, "allocation off: buffer allocated with allocation on");
      check_installed(late, 1'b0, "allocation off");

      // a crossing load whose two lines are both kept
      load_hit(0, {fresh_line(1'b1), 4'h9}, 4'hC, result);


      // a crossing miss that needs both buffers while one is free and the other kept for over 64 cycles
      begin
        bit woken;
        load_settled(1, {fresh_line(1'b0), 4'h0}, 4'hF, result);
        expect_status("allocation off: line kept with no load of it", result, STATUS_MISS);
        u_load1.wait_wake(400, woken);
        cycles(KEPT_RELEASE_CYCLES + 10);
        load_hit(0, {fresh_line(1'b1), 4'h9}, 4'hC, result);
      end
      load_through_wake(1, fresh_line(1'b0), 1'b1, "ld_wake of a kept buffer");

      // kept buffers released by a later miss after 64 cycles
      load_miss(0, fresh_line(1'b0), "allocation off: kept line");
      load_miss(1, fresh_line(1'b1), "allocation off: kept line");
      cycles(KEPT_RELEASE_CYCLES + 10);
      line_hit(0, fresh_line(1'b0));

      // stored bytes in a kept buffer leave as a dirty line
      begin
        line_t stored;
        stored = fresh_line(1'b1);
        u_store.store(stored, 16'h3C3C, random_line());
        cycles(40);
        line_hit(1, stored);
        cycles(40);
        line_hit(0, stored);
      end

      // a store into a buffer kept for a load, which then leaves as a dirty line
      begin
        line_t kept_line;
        bit    woken;
        kept_line = fresh_line(1'b0);
        load_settled(0, {kept_line, 4'h0}, 4'hF, result);
        expect_status("allocation off: line kept for a load", result, STATUS_MISS);
        u_load0.wait_wake(400, woken);
        u_store.store(kept_line, 16'h00F0, random_line());
        cycles(20);
        line_hit(1, kept_line);
        cycles(40);
        line_hit(0, kept_line);
      end
      set_control(CONTROL_DEFAULT);
    end

    step("traffic with settings changing under it");
    pool(19'h51000, 4, 8'd70, 6);
    mixed(50, 25, 10, 20);
    for (int round = 0; round < 6; round++) begin
      cycles(300);
      if (round % 2 == 0) set_way_lock(2'(round / 2 + 1));
      else set_control(round == 3 ? (CONTROL_DEFAULT & ~CONTROL_ALLOC) : CONTROL_DEFAULT);
    end
    set_way_lock(2'b00);
    set_control(CONTROL_DEFAULT);
    drain(20000);

    step("error logs clear on command and stay zero without errors");
    send_command(COMMAND_CLEAR | COMMAND_RELEASE);
    check_register(REG_CORRECTED, 16'h0000, "corrected count");
    check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count");
    check_register(REG_PARITY, 16'h0000, "parity count");
    check_register(REG_FIRST_HIGH, 16'h0000, "first error");
    sweep();
  endtask

  // MEMORY TEST
  task automatic mbist_enter();
    bit granted;
    u_mbist.enter(20000, granted);
    if (granted) begin
      check_written_back();
      model.walk_done();
    end
    if (granted && model.normal_settings_now()) model.kept_possible = 1'b0;
  endtask

  task automatic mbist_leave();
    u_mbist.leave();
    if (!model.retain) model.clear_tags();
    wait_open(PORTS_OPEN_CYCLES + 40);
  endtask

  // Ports stay open and mbist_ready low while no request is taken.
  task automatic expect_open(input int count, input string what);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (!ld0_ready || !ld1_ready || !st_ready || mbist_ready) begin
        model.report($sformatf("%s: ld0_ready %b ld1_ready %b st_ready %b mbist_ready %b, %0d cycles after the ports opened",
                               what, ld0_ready, ld1_ready, st_ready, mbist_ready, i));
        break;
      end
    end
    cycles(1);
  endtask

  // Every store accepted before mbist_ready must be in the backing memory by then.
  function automatic void check_written_back();
    line_t lines [$];
    model.touched_lines(lines);
    foreach (lines[i]) begin
      line_data_t core;
      line_data_t backing;
      core = model.core_line(lines[i]);
      backing = model.backing_line(lines[i]);
      for (int word = 0; word < 2; word++) begin
        if (model.poison_cycle.exists(word_key(lines[i], word[0]))) continue;
        if (core[64*word +: 64] != backing[64*word +: 64])
          model.report($sformatf("mbist: line %h word %0d not written back when mbist_ready rose", lines[i], word));
      end
    end
    if (!u_load0.inflight_empty() || !u_load1.inflight_empty())
      model.report("mbist: mbist_ready rose with loads still in the pipeline");
  endfunction

  // Finds the way of a resident line and checks its tag entry, data and check bits.
  task automatic inspect_line(input line_t line, input bit expect_dirty, output int way);
    logic [63:0] tag_word;
    logic [63:0] data_word;
    logic [63:0] check_word;
    logic [23:0] entry;
    line_data_t  expected;
    way = -1;
    u_mbist.read(macro_number(bank_of(line), MACRO_TAG), set_of(line), tag_word);
    for (int candidate = 0; candidate < 2; candidate++) begin
      entry = tag_word[24*candidate +: 24];
      if (entry[19] && entry[18:0] == tag_of(line)) way = candidate;
    end
    if (way < 0) begin
      model.report($sformatf("mbist: line %h not found in the tags of its set (word %h)", line, tag_word));
      return;
    end
    entry = tag_word[24*way +: 24];
    if (entry != tag_entry(tag_of(line), 1'b1, expect_dirty))
      model.report($sformatf("mbist: tag entry of line %h is %h, expected %h", line, entry,
                             tag_entry(tag_of(line), 1'b1, expect_dirty)));
    expected = model.core_line(line);
    u_mbist.read(macro_number(bank_of(line), MACRO_ECC_WAY0 + way), set_of(line), check_word);
    for (int word = 0; word < 2; word++) begin
      u_mbist.read(data_macro(bank_of(line), way[0], word[0]), set_of(line), data_word);
      if (data_word != expected[64*word +: 64])
        model.report($sformatf("mbist: line %h word %0d holds %h, expected %h", line, word, data_word,
                               expected[64*word +: 64]));
      if (check_word[8*word +: 8] != ecc_check_bits(data_word))
        model.report($sformatf("mbist: line %h word %0d check bits %h, expected %h", line, word,
                               check_word[8*word +: 8], ecc_check_bits(data_word)));
    end
  endtask

  function automatic logic [63:0] march_pattern(int macro, logic [7:0] addr);
    return mix64({32'(macro), 24'h0, addr}) & width_mask(macro_width(macro));
  endfunction

  task automatic march();
    for (int macro = 0; macro < 14; macro++) begin
      for (int addr = 0; addr < 256; addr++)
        u_mbist.write(macro, 8'(addr), march_pattern(macro, 8'(addr)), '1);
    end
    for (int macro = 0; macro < 14; macro++) begin
      for (int addr = 0; addr < 256; addr++) begin
        u_mbist.read_check(macro, 8'(addr), march_pattern(macro, 8'(addr)), '1);
        u_mbist.write(macro, 8'(addr), ~march_pattern(macro, 8'(addr)), '1);
      end
    end
    u_mbist.finish();
    for (int macro = 13; macro >= 0; macro--) begin
      logic [63:0] mask;
      mask = width_mask(macro_width(macro));
      for (int addr = 255; addr >= 0; addr--) begin
        u_mbist.read_check(macro, 8'(addr), ~march_pattern(macro, 8'(addr)) & mask, '1);
        u_mbist.write(macro, 8'(addr), march_pattern(macro, 8'(addr)), '1);
      end
    end
    u_mbist.finish();
    for (int macro = 13; macro >= 0; macro--) begin
      for (int addr = 255; addr >= 0; addr--)
        u_mbist.read_check(macro, 8'(addr), march_pattern(macro, 8'(addr)), '1);
    end
    u_mbist.finish();
  endtask

  task automatic run_mbist();
    line_t lines [$];

    step("mbist_en in mid-traffic, with dirty lines to write back");
    pool(19'h61000, 4, 8'd100, 8);
    mixed(60, 40, 10, 20);
    cycles(1000);
    mbist_enter();

    step("march over every macro, then the odd accesses");
    march();
    for (int sel = 14; sel < 16; sel++) begin
      u_mbist.write(sel, 8'h11, '1, '1);
      u_mbist.read_check(sel, 8'h11, 64'h0, '1);
    end
    u_mbist.post(1'b1, 1'b1, 4'd3, 8'h22, 64'h0123456789ABCDEF, '1, 64'h0123456789ABCDEF, '1, -1);
    u_mbist.read_check(3, 8'h22, 64'h0123456789ABCDEF, '1);
    u_mbist.write(11, 8'h33, 64'hFFFF_FFFF_FFFF_FFFF, '1);
    u_mbist.write(11, 8'h33, 64'h0, 64'h0000_0F0F_0000_00FF);
    u_mbist.read_check(11, 8'h33, 64'h0000_F0F0_FFFF_FF00, '1);
    u_mbist.write(5, 8'h44, 64'hFFFF_FFFF_FFFF_ABCD, '1);
    u_mbist.read_check(5, 8'h44, 64'h0000_0000_0000_ABCD, '1);
    u_mbist.finish();
    mbist_leave();

    step("traffic after the tags are initialized again");
    mixed(60, 40, 10, 20);
    cycles(1200);
    drain(20000);
    sweep();

    step("the tag initialization clears every LRU bit: with the old tag words written back, new lines replace way 0");
    begin
      line_t       first [$];
      line_t       second [$];
      line_t       third [$];
      logic [63:0] saved [512];
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 0; set < 256; set++) begin
          first.push_back(make_line(19'h62000, 8'(set), bank[0]));
          second.push_back(make_line(19'h62001, 8'(set), bank[0]));
          third.push_back(make_line(19'h62002, 8'(set), bank[0]));
        end
      end

      // After an initialization the first line takes way 0 and the second way 1, and a hit on the first
      // leaves every LRU bit at way 1.
      mbist_enter();
      mbist_leave();
      fetch_lines(first);
      fetch_lines(second);
      fetch_lines(first);
      mbist_enter();
      foreach (first[i]) begin
        u_mbist.read(macro_number(bank_of(first[i]), MACRO_TAG), set_of(first[i]), saved[i]);
        if (saved[i][47:0] != {tag_entry(tag_of(second[i]), 1'b1, 1'b0), tag_entry(tag_of(first[i]), 1'b1, 1'b0)})
          model.report($sformatf("mbist: set %0d of bank %0d holds %h, expected line %h in way 0 and %h in way 1",
                                 set_of(first[i]), bank_of(first[i]), saved[i][47:0], first[i], second[i]));
      end
      mbist_leave();
      set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
      mbist_enter();
      foreach (first[i]) u_mbist.write(macro_number(bank_of(first[i]), MACRO_TAG), set_of(first[i]), saved[i], '1);
      mbist_leave();
      foreach (first[i]) begin
        model.requested[first[i]] = 1'b1;
        model.requested[second[i]] = 1'b1;
      end
      fetch_lines(third);
      mbist_enter();
      foreach (first[i]) begin
        logic [63:0] word;
        u_mbist.read(macro_number(bank_of(first[i]), MACRO_TAG), set_of(first[i]), word);
        if (word[47:0] != {tag_entry(tag_of(second[i]), 1'b1, 1'b0), tag_entry(tag_of(third[i]), 1'b1, 1'b0)})
          model.report($sformatf("mbist: set %0d of bank %0d holds %h after a new line, expected line %h in way 0 and %h in way 1",
                                 set_of(first[i]), bank_of(first[i]), word[47:0], third[i], second[i]));
      end
      mbist_leave();
      set_control(CONTROL_DEFAULT);
    end

    step("retain: lines stay valid and clean, with their data and check bits");
    set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
    for (int i = 0; i < 8; i++) begin
      lines.push_back(fresh_line(i % 2));
      line_hit(i % 2, lines[i]);
      if (i % 2 == 0) u_store.store(lines[i], 16'($urandom), random_line());
    end
    cycles(50);
    mbist_enter();
    foreach (lines[i]) begin
      int way;
      inspect_line(lines[i], 1'b0, way);
    end
    mbist_leave();
    drain(2000);
    cycles(50);
    foreach (lines[i]) expect_load(i % 2, lines[i], STATUS_HIT, "retain: line after the memory test");

    step("mbist_en low for one cycle: the whole drain and walk run again");
    mbist_enter();
    u_mbist.drop_request();
    @(posedge clk);
    #(0.2);
    mbist_enter();
    mbist_leave();
    drain(2000);

    step("mbist_en back for the ignored edge alone: no second test");
    mbist_enter();
    u_mbist.drop_request();
    @(posedge clk);
    #(0.2);
    u_mbist.raise_request();
    @(posedge clk);
    #(0.2);
    u_mbist.drop_request();
    wait_open(PORTS_OPEN_CYCLES + 40);
    expect_open(IGNORED_PULSE_CYCLES, "mbist_en 1 only at the ignored edge");
    foreach (lines[i]) expect_load(i % 2, lines[i], STATUS_HIT, "retain: line after the ignored request");

    step("mbist_en low for one cycle during the walk: the running walk answers the request again");
    begin
      line_t  waiting;
      longint stores;
      longint raised;
      mixed(60, 40, 10, 20);
      cycles(400);
      traffic.quiet();
      u_mbist.raise_request();
      cycles(1500);
      stores = model.stores_accepted;
      waiting = fresh_line(1'b0);
      u_store.post(waiting, 16'h0FF0, random_line());
      u_mbist.drop_request();
      cycles(1);
      u_mbist.raise_request();
      raised = model.cycle;
      fork
        mbist_enter();
        while (!mbist_ready) begin
          @(negedge clk);
          if (ld0_ready || ld1_ready || st_ready) begin
            model.report($sformatf("mbist: ld0_ready %b ld1_ready %b st_ready %b during the walk after mbist_en was low",
                                   ld0_ready, ld1_ready, st_ready));
            break;
          end
        end
      join
      if (model.stores_accepted != stores)
        model.report("mbist: a store was accepted during the walk after mbist_en was low");
      if (model.cycle - raised >= WALK_MIN_CYCLES)
        model.report($sformatf("mbist: mbist_ready rose %0d cycles after mbist_en came back, so the walk ran again",
                               model.cycle - raised));
      mbist_leave();
      line_hit(0, waiting);
    end

    step("mbist_en low as the walk ends: the block leaves the test, and a store taken then is written back");
    begin
      line_t waiting;
      mixed(60, 40, 10, 20);
      cycles(400);
      traffic.quiet();
      u_mbist.raise_request();
      cycles(1500);
      u_mbist.drop_request();
      waiting = fresh_line(1'b1);
      u_store.post(waiting, 16'hF00F, random_line());
      for (int i = 0; i < 20000 && !st_ready; i++) @(negedge clk);
      u_mbist.raise_request();
      mbist_enter();
      mbist_leave();
    end

    step("mbist_en dropped before mbist_ready, with and without retain");
    for (int round = 0; round < 2; round++) begin
      if (round == 1) set_control(CONTROL_DEFAULT);
      mixed(60, 30, 10, 20);
      cycles(300);
      u_mbist.raise_request();
      cycles(1 + round * 5);
      u_mbist.drop_request();
      cycles(4);
      wait_open(20000);
      if (round == 1) model.clear_tags();
    end
    drain(20000);
    sweep();
  endtask

  // ERROR INJECTION THROUGH THE MEMORY-TEST BUS
  task automatic find_way(input line_t line, output int way, output logic [47:0] tags);
    logic [63:0] word;
    u_mbist.read(macro_number(bank_of(line), MACRO_TAG), set_of(line), word);
    tags = word[47:0];
    way = -1;
    for (int candidate = 0; candidate < 2; candidate++) begin
      if (tags[24*candidate + 19] && tags[24*candidate +: 19] == tag_of(line)) way = candidate;
    end
    if (way < 0) model.report($sformatf("inject: line %h is not in its set (tags %h)", line, tags));
  endtask

  task automatic flip_data(input line_t line, input int word, input logic [63:0] flips);
    int          way;
    logic [47:0] tags;
    logic [63:0] data;
    find_way(line, way, tags);
    if (way < 0) return;
    u_mbist.read(data_macro(bank_of(line), way[0], word[0]), set_of(line), data);
    u_mbist.write(data_macro(bank_of(line), way[0], word[0]), set_of(line), data ^ flips, flips);
    model.inject_ecc_fault(line, word[0], flips, $countones(flips) == 1 ? 1 : 2);
  endtask

  task automatic flip_check_bit(input line_t line, input int word, input int bit_index);
    int          way;
    logic [47:0] tags;
    logic [63:0] check;
    logic [63:0] mask;
    find_way(line, way, tags);
    if (way < 0) return;
    mask = 64'h1 << (8 * word + bit_index);
    u_mbist.read(macro_number(bank_of(line), MACRO_ECC_WAY0 + way), set_of(line), check);
    u_mbist.write(macro_number(bank_of(line), MACRO_ECC_WAY0 + way), set_of(line), check ^ mask, mask);
    model.inject_ecc_fault(line, word[0], 64'h0, 1);
  endtask

  // Rewrites one way's tag entry, leaving the other way's bits alone.
  task automatic write_entry(input line_t line, input int way, input logic [23:0] entry);
    u_mbist.write(macro_number(bank_of(line), MACRO_TAG), set_of(line), 64'(entry) << (24 * way),
                  64'hFF_FFFF << (24 * way));
  endtask

  task automatic set_dirty(input line_t line);
    int          way;
    logic [47:0] tags;
    find_way(line, way, tags);
    if (way < 0) return;
    write_entry(line, way, tag_entry(tag_of(line), 1'b1, 1'b1));
    model.mark_dirty(line);
  endtask

  task automatic flip_entry_bit(input line_t line, input int bit_index, output int way);
    logic [47:0] tags;
    logic [63:0] mask;
    find_way(line, way, tags);
    if (way < 0) return;
    mask = 64'h1 << (24 * way + bit_index);
    u_mbist.write(macro_number(bank_of(line), MACRO_TAG), set_of(line), ~{16'h0, tags}, mask);
    model.inject_parity_fault(line);
  endtask

  // Forces a resident line out of its set by filling two other lines there.
  task automatic push_out(input line_t line);
    line_hit(0, fresh_in_set(line));
    line_hit(1, fresh_in_set(line));
    line_hit(0, fresh_in_set(line));
  endtask

  // Loads one word until it hits and checks the flags of that hit.
  task automatic expect_flags(input int port, input line_t line, input int word, input logic replay,
                              input logic error, input string what);
    load_result_t result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      load(port, {line, 4'(8 * word)}, 4'h7, result);
      if (result.status == STATUS_HIT) break;
      if (result.status == STATUS_MISS) u_load0.wait_wake_or(traffic.miss_delay);
      else cycles(2);
    end
    if (result.status != STATUS_HIT || result.replay != replay || result.error != error)
      model.report($sformatf("%s: line %h word %0d gave %s replay %b error %b, expected hit replay %b error %b", what,
                             line, word, status_name(result.status), result.replay, result.error, replay, error));
  endtask

  // Loads a poisoned word of a dirty line back to back on load 0 and counts the hits that flag it.
  task automatic poisoned_hits(input line_t line, input int word, input int loads, output int hits);
    int           tags [$];
    load_result_t result;
    for (int i = 0; i < loads; i++) tags.push_back(u_load0.post_tagged({line, 4'(8 * word)}, 4'h7));
    hits = 0;
    foreach (tags[i]) begin
      u_load0.wait_result(tags[i], result);
      if (result.status == STATUS_HIT && result.error) hits++;
    end
    if (hits == 0) model.report($sformatf("ecc: no load of poisoned line %h word %0d hit", line, word));
  endtask

  // A load of addr that misses line, and its next line when it crosses, and then hits the line-fill buffers
  // with only the beats in arrived (two bits for line, two for the next line), those in poisoned flagged. The
  // other beats are held back, so no fill write can come and every hit is taken from the buffers.
  task automatic buffer_poison_case(input int port, input line_t line, input logic [31:0] addr,
                                    input logic [3:0] size, input logic [3:0] arrived, input logic [3:0] poisoned,
                                    input string what);
    line_t        lines [2];
    load_result_t result;
    int           parts;
    int           missing;
    logic         error;
    lines = '{line, line + 28'h1};
    parts = arrived[3:2] != 2'b00 ? 2 : 1;
    for (int part = 0; part < parts; part++) begin
      traffic.held_beats[lines[part]] = 2'b11;
      traffic.poison_lines[lines[part]] = poisoned[2*part +: 2];
    end

    load(port, addr, size, result);
    expect_status({what, ", first load"}, result, STATUS_MISS);
    for (int part = 0; part < parts; part++) begin
      for (int i = 0; i < 200 && requests_of(lines[part]) == 0; i++) cycles(1);
      if (requests_of(lines[part]) == 0) model.report($sformatf("%s: no fill request for line %h", what, lines[part]));
      traffic.poison_lines.delete(lines[part]);
      traffic.held_beats[lines[part]] = ~arrived[2*part +: 2];
    end

    // let the chosen beats through
    for (int part = 0; part < parts; part++) begin
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(lines[part], word[0]);
        if (!arrived[2*part + word]) continue;
        for (int i = 0; i < 200 && !u_biu.beat_cycle.exists(key); i++) cycles(1);
        if (!u_biu.beat_cycle.exists(key))
          model.report($sformatf("%s: bench error, beat %0d of line %h did not arrive", what, word, lines[part]));
      end
    end
    cycles(2);

    // A load may retry while a buffer waits for its fill write, since the fill path can take the bank then.
    error = |(arrived & poisoned);
    for (int attempt = 0; attempt < 20; attempt++) begin
      load(port, addr, size, result);
      if (result.status != STATUS_RETRY) break;
      cycles(1);
    end
    if (result.status != STATUS_HIT || result.replay || result.error != error)
      model.report($sformatf("%s: load%0d %h size %0d gave %s replay %b error %b, expected hit replay 0 error %b",
                             what, port, addr, size, status_name(result.status), result.replay, result.error, error));
    else cover_bin("buffer_poison", what);

    // word not yet in the buffer
    missing = arrived[0] ? 1 : 0;
    load(port, {line, 1'(missing), 3'h0}, 4'h7, result);
    if (result.status != STATUS_RETRY || result.replay || result.error)
      model.report($sformatf("%s: load%0d of word %0d of line %h, not yet in its buffer, gave %s replay %b error %b",
                             what, port, missing, line, status_name(result.status), result.replay, result.error));

    for (int part = 0; part < parts; part++) traffic.held_beats.delete(lines[part]);
    for (int part = 0; part < parts; part++) line_hit(1 - port, lines[part]);
    settle(20);
  endtask

  // A dirty line holds a poisoned word 0, and a store that leaves that word poisoned hits it: one byte of word 1,
  // or two bytes of word 0. A load of word 0 accepted 3 to 5 cycles after the store takes the line from the
  // pending store write, and one accepted 7 cycles after, or 2 after the store to word 1, reads the array.
  // Each must flag the error and count it as an array read does. The store lookup counts once as well.
  task automatic poison_store_write();
    string       points [$];
    int          distances [5];
    logic [15:0] enables [2];
    distances = '{2, 3, 4, 5, 7};
    enables = '{16'h0100, 16'h0003};
    for (int bank = 0; bank < 2; bank++) begin
      line_t poisoned;
      poisoned = fresh_line(bank[0]);
      traffic.poison_lines[poisoned] = 2'b01;
      load_miss(bank, poisoned, "poison_store_write: poisoned fill");
      traffic.poison_lines.delete(poisoned);
      expect_flags(bank, poisoned, 0, 1'b0, 1'b1, "poison_store_write: poisoned word read from the array");
      foreach (enables[kind]) begin
        foreach (distances[i]) begin
          load_result_t result;
          longint       store_cycle;
          int           port;
          string        bin;
          string        what;

          // A load sharing a byte with the store 2 cycles after it retries.
          if (kind == 1 && distances[i] == 2) continue;
          port = (bank + kind + i) % 2;
          bin = $sformatf("load%0d %0d cycles after a store of be %h, %s bank", port, distances[i], enables[kind],
                          bank ? "odd" : "even");
          points.push_back(bin);
          send_command(COMMAND_CLEAR);
          cycles(1);
          fork
            u_store.store_timed(poisoned, enables[kind], random_line(), store_cycle);
            begin
              cycles(distances[i]);
              load(port, {poisoned, 4'h0}, 4'h7, result);
            end
          join
          what = $sformatf("poison_store_write: load%0d of poisoned word 0 of line %h %0d cycles after a store of be %h",
                           port, poisoned, result.accept_cycle - store_cycle, enables[kind]);
          if (result.status != STATUS_HIT || result.replay || !result.error)
            model.report($sformatf("%s gave %s replay %b error %b, expected hit replay 0 error 1", what,
                                   status_name(result.status), result.replay, result.error));
          settle_logs();
          check_register(REG_UNCORRECTABLE, 16'h0002, {what, ", uncorrectable count of the store lookup and the load"});
          check_register(REG_FIRST_LOW, poisoned[15:0], {what, ", first uncorrectable address"});
          check_register(REG_FIRST_HIGH, {1'b1, 3'b000, poisoned[27:16]}, {what, ", first uncorrectable address"});
          if (result.accept_cycle - store_cycle == distances[i]) cover_bin("poison_store_write", bin);
        end
      end
    end
    check_cover("poison_store_write", points);
  endtask

  // ECC ERRORS
  task automatic run_ecc_errors();
    line_t       lines [$];
    line_t       poisoned;
    logic [15:0] value;
    int          way;

    set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
    for (int i = 0; i < 10; i++) begin
      lines.push_back(make_line(19'h71000 + 19'(i), 8'(16 * i + 3), i[0]));
      line_hit(i % 2, lines[i]);
    end
    cycles(40);

    mbist_enter();
    foreach (lines[i]) inspect_line(lines[i], 1'b0, way);
    flip_data(lines[0], 0, 64'h0000_0000_0010_0000);
    flip_check_bit(lines[1], 1, 5);
    flip_data(lines[2], 0, 64'h0000_0300_0000_0000);
    set_dirty(lines[3]);
    flip_data(lines[3], 1, 64'h8000_0000_0000_0001);
    model.make_poison(lines[3], 1'b1);
    set_dirty(lines[4]);
    flip_data(lines[4], 0, 64'h0000_0000_0000_0400);
    set_dirty(lines[5]);
    flip_data(lines[5], 1, 64'h0000_0000_0000_0006);
    flip_data(lines[6], 0, 64'h0000_0000_8000_0000);
    flip_data(lines[7], 0, 64'h0000_0000_0000_0101);
    flip_data(lines[8], 1, 64'h0001_0000_0000_0001);
    u_mbist.finish();
    mbist_leave();
    cycles(40);

    step("loads on a single and an uncorrectable error, clean and dirty");
    expect_flags(0, lines[0], 0, 1'b1, 1'b0, "single-bit error, clean line");
    line_hit(0, lines[0]);
    expect_flags(1, lines[1], 1, 1'b1, 1'b0, "check bit error, clean line");
    line_hit(1, lines[1]);
    expect_flags(0, lines[2], 0, 1'b1, 1'b0, "double-bit error, clean line");
    line_hit(0, lines[2]);
    expect_flags(1, lines[3], 1, 1'b0, 1'b1, "double-bit error, dirty line");
    expect_flags(0, lines[3], 1, 1'b0, 1'b1, "poisoned word, second load");
    expect_flags(1, lines[3], 0, 1'b0, 1'b0, "good word of a line with a poisoned word");

    step("evictions through the corrector");
    push_out(lines[4]);
    push_out(lines[5]);
    push_out(lines[3]);
    line_hit(0, lines[4]);
    expect_flags(1, lines[5], 1, 1'b0, 1'b1, "word evicted with poison and fetched again");
    expect_flags(0, lines[3], 1, 1'b0, 1'b1, "poisoned word after eviction");

    step("stores into faulty lines");
    u_store.store(lines[6], 16'h0F00, random_line());
    line_hit(0, lines[6]);
    u_store.store(lines[7], 16'h000F, random_line());
    cycles(POISON_BYPASS_CYCLES + 2);
    expect_flags(1, lines[7], 0, 1'b0, 1'b1, "store over part of an uncorrectable word");
    u_store.store(lines[8], 16'hFF00, random_line());
    line_hit(0, lines[8]);

    step("error logs: the first uncorrectable event was the clean double-bit error");
    settle_logs();
    u_ring.read_register(REG_CORRECTED, value);
    if (value < 16'd2) model.report($sformatf("ecc: corrected count %0d, expected at least 2", value));
    u_ring.read_register(REG_UNCORRECTABLE, value);
    if (value < 16'd4) model.report($sformatf("ecc: uncorrectable count %0d, expected at least 4", value));
    check_register(REG_FIRST_LOW, lines[2][15:0], "first uncorrectable address");
    check_register(REG_FIRST_HIGH, {1'b1, 3'b000, lines[2][27:16]}, "first uncorrectable address");
    send_command(COMMAND_CLEAR);
    check_register(REG_CORRECTED, 16'h0000, "corrected count after clear");
    check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count after clear");
    check_register(REG_FIRST_HIGH, 16'h0000, "first uncorrectable address after clear");

    step("a clear command in each ring cycle of a settings transfer acts once: loads right after it are all counted");
    for (int round = 0; round < 2 * SETTINGS_RING_CYCLES; round++) begin
      int hits;
      u_ring.write_at_phase(REG_COMMAND, COMMAND_CLEAR, round % SETTINGS_RING_CYCLES);
      settle_settings();
      poisoned_hits(lines[3], 1, 6 + round % 3, hits);
      settle_logs();
      check_register(REG_UNCORRECTABLE, 16'(hits), "uncorrectable count of the loads after a clear");
      check_register(REG_FIRST_LOW, lines[3][15:0], "first uncorrectable address after a clear");
      check_register(REG_FIRST_HIGH, {1'b1, 3'b000, lines[3][27:16]}, "first uncorrectable address after a clear");
    end

    step("a store lookup as the first uncorrectable event logs its own line, with stores to other lines behind it");
    for (int round = 0; round < 4; round++) begin
      line_t faulty;
      line_t behind [3];
      faulty = fresh_line(round[0]);
      line_hit(round % 2, faulty);
      foreach (behind[i]) begin
        behind[i] = fresh_line(i % 2 == 0 ? ~round[0] : round[0]);
        line_hit(int'(bank_of(behind[i])), behind[i]);
      end
      mbist_enter();
      flip_data(faulty, round / 2, 64'h0000_0040_0000_0200);
      mbist_leave();
      send_command(COMMAND_CLEAR);
      fork
        u_store.store(faulty, round / 2 ? 16'h7F00 : 16'h00FE, random_line());
        begin
          cycles(round);
          foreach (behind[i]) u_store.post(behind[i], 16'($urandom) | 16'h0001, random_line());
        end
      join
      drain(2000);
      settle_logs();
      check_register(REG_UNCORRECTABLE, 16'h0001, "uncorrectable count after a store over an uncorrectable word");
      check_register(REG_FIRST_LOW, faulty[15:0], "first uncorrectable address of a store lookup");
      check_register(REG_FIRST_HIGH, {1'b1, 3'b000, faulty[27:16]}, "first uncorrectable address of a store lookup");
    end

    step("poisoned fill beats, then stores of random data over part of the poisoned word");
    poisoned = fresh_line(1'b1);
    traffic.poison_lines[poisoned] = 2'b10;
    load_miss(0, poisoned, "poisoned fill");
    traffic.poison_lines.delete();
    expect_flags(1, poisoned, 1, 1'b0, 1'b1, "poisoned fill beat");
    expect_flags(0, poisoned, 0, 1'b0, 1'b0, "good beat of a poisoned fill");
    for (int i = 0; i < 16; i++) begin
      logic [15:0] enables;
      enables = {8'($urandom) & 8'h7F, 8'($urandom)};
      u_store.store(poisoned, enables, random_line());
      cycles(POISON_BYPASS_CYCLES + 2);
      expect_flags(i % 2, poisoned, 1, 1'b0, 1'b1, "store of random data over a poisoned word");
    end
    mbist_enter();
    begin
      logic [47:0] tags;
      logic [63:0] data;
      logic [63:0] check;
      find_way(poisoned, way, tags);
      if (way >= 0) begin
        u_mbist.read(data_macro(bank_of(poisoned), way[0], 1'b1), set_of(poisoned), data);
        u_mbist.read(macro_number(bank_of(poisoned), MACRO_ECC_WAY0 + way), set_of(poisoned), check);
        if (check[15:8] != (ecc_check_bits(data) ^ POISON_SYNDROME))
          model.report($sformatf("ecc: poisoned word holds check bits %h, expected the poison pattern %h", check[15:8],
                                 ecc_check_bits(data) ^ POISON_SYNDROME));
      end
    end
    mbist_leave();
    u_store.store(poisoned, 16'hFF00, random_line());
    expect_flags(0, poisoned, 1, 1'b0, 1'b0, "poisoned word overwritten whole");

    step("with the ECC check off a load returns the word as stored, with no flag");
    set_control(CONTROL_DEFAULT & ~CONTROL_ECC | CONTROL_RETAIN);
    begin
      line_t target;
      target = fresh_line(1'b0);
      line_hit(0, target);
      mbist_enter();
      flip_data(target, 0, 64'h0000_0000_0000_0800);
      mbist_leave();
      expect_flags(0, target, 0, 1'b0, 1'b0, "ECC check off");
      set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
      expect_flags(1, target, 0, 1'b1, 1'b0, "ECC check on again");
      line_hit(1, target);
    end

    step("poisoned dirty lines written back by a memory-test walk with the ECC check off leave as read, unflagged");
    begin
      line_t       dirty [2];
      logic [15:0] count_before;
      for (int bank = 0; bank < 2; bank++) begin
        dirty[bank] = fresh_line(bank[0]);
        traffic.poison_lines[dirty[bank]] = bank ? 2'b10 : 2'b01;
        load_miss(bank, dirty[bank], "poisoned fill before an ECC-off walk");
        traffic.poison_lines.delete(dirty[bank]);
      end
      settle_logs();
      u_ring.read_register(REG_UNCORRECTABLE, count_before);
      set_control((CONTROL_DEFAULT & ~CONTROL_ECC) | CONTROL_RETAIN);
      mbist_enter();
      mbist_leave();
      for (int bank = 0; bank < 2; bank++) begin
        if (model.backing_seq_of(dirty[bank]) == 0 && !model.backing_data.exists(dirty[bank]))
          model.report($sformatf("ecc: walk with the ECC check off did not write back dirty line %h", dirty[bank]));
        else if (model.backing_poison_of(dirty[bank]) != 2'b00)
          model.report($sformatf("ecc: walk with the ECC check off wrote back line %h with evict_poison %b",
                                 dirty[bank], model.backing_poison_of(dirty[bank])));
      end
      settle_logs();
      check_register(REG_UNCORRECTABLE, count_before, "uncorrectable count after an ECC-off walk");
      expect_flags(0, dirty[0], 0, 1'b0, 1'b0, "poisoned word after an ECC-off walk, check off");
      set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
      expect_flags(1, dirty[1], 1, 1'b1, 1'b0, "poisoned word in a clean line after an ECC-off walk");
      for (int bank = 0; bank < 2; bank++) begin
        line_hit(bank, dirty[bank]);
        expect_flags(bank, dirty[bank], bank, 1'b0, 1'b0, "word refetched after an ECC-off walk");
      end
    end
    set_control(CONTROL_DEFAULT);

    step("poison_store_write: a poisoned word loaded 2 to 7 cycles after a store that leaves it poisoned");
    poison_store_write();

    step("loads that hit line-fill buffers holding a poisoned beat, on each port, word and bank, and crossing");
    begin
      string points [$];
      string banks [2];
      string words [2];
      string patterns [3];
      int    number;
      banks = '{"even", "odd"};
      words = '{"clean, other word poisoned", "poisoned"};
      patterns = '{"its line's word poisoned", "next line's word poisoned", "only held beats poisoned"};
      number = 0;
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int word = 0; word < 2; word++) begin
            for (int flagged = 0; flagged < 2; flagged++) begin
              line_t       line;
              logic [2:0]  offset;
              logic [3:0]  arrived;
              string       what;
              line = make_line(19'h77000 + 19'(number), 8'(23 * number + 41), bank[0]);
              number++;
              offset = 3'($urandom_range(7, 0));
              arrived = 4'b0001 << word;
              what = $sformatf("load%0d, %s line, word %0d %s", port, banks[bank], word, words[flagged]);
              points.push_back(what);
              buffer_poison_case(port, line, {line, word[0], offset}, 4'($urandom_range(7 - int'(offset), 0)),
                                 arrived, flagged ? arrived : arrived ^ 4'b0011, what);
            end
          end
        end
        for (int bank = 0; bank < 2; bank++) begin
          for (int pattern = 0; pattern < 3; pattern++) begin
            line_t       line;
            logic [3:0]  poison_masks [3];
            int          start;
            int          last;
            string       what;
            // The load uses word 1 of its line and word 0 of the next, the only beats let through.
            poison_masks = '{4'b0010, 4'b0100, 4'b1001};
            line = make_line(19'h77000 + 19'(number), 8'(23 * number + 41), bank[0]);
            number++;
            start = $urandom_range(15, 8);
            last = $urandom_range(7, 0);
            what = $sformatf("load%0d, crossing from %s line, %s", port, banks[bank], patterns[pattern]);
            points.push_back(what);
            buffer_poison_case(port, line, {line, 4'(start)}, 4'(16 - start + last), 4'b0110, poison_masks[pattern],
                               what);
          end
        end
      end
      check_cover("buffer_poison", points);
    end

    step("a kept buffer with stored bytes is written back with its poisoned word flagged");
    begin
      line_t kept;
      kept = fresh_line(1'b1);
      set_control(CONTROL_DEFAULT & ~CONTROL_ALLOC);
      traffic.poison_lines[kept] = 2'b10;
      u_store.store(kept, 16'h00F0, random_line());
      for (int i = 0; i < 400 && model.backing_seq_of(kept) == 0; i++) cycles(1);
      traffic.poison_lines.delete();
      if (model.backing_seq_of(kept) == 0)
        model.report($sformatf("ecc: kept buffer of line %h with stored bytes was not written back", kept));
      else if (!model.backing_poison_of(kept)[1])
        model.report($sformatf("ecc: kept buffer of line %h was written back with evict_poison 0 for its poisoned word",
                               kept));
      line_hit(0, kept);
      set_control(CONTROL_DEFAULT);
    end

    // Each lookup decodes both words of both ways on their own, so a single error is placed at
    // every data and check bit of each word, way and bank. The lines are dirty, where a
    // correctable error replays and one read as uncorrectable would flag an error.
    step("a single error at every bit of each word, way and bank, in dirty lines");
    begin
      line_t        swept [$];
      int           next_bit [2][2][2];           // [bank][way][word]
      load_result_t result;
      foreach (next_bit[bank, way, word]) next_bit[bank][way][word] = 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = 0; index < 72; index++) begin
          for (int line_index = 0; line_index < 2; line_index++) begin
            swept.push_back(make_line(19'h74000 + 19'(line_index), 8'(index < 40 ? 160 + index : 184 + index), bank[0]));
            line_hit(bank, swept[$]);
          end
        end
      end
      set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
      mbist_enter();
      foreach (swept[i]) begin
        int          way;
        logic [47:0] tags;
        find_way(swept[i], way, tags);
        if (way < 0) continue;
        set_dirty(swept[i]);
        for (int word = 0; word < 2; word++) begin
          int bit_index;
          bit_index = next_bit[bank_of(swept[i])][way][word]++;
          if (bit_index < 64) flip_data(swept[i], word, 64'h1 << bit_index);
          else flip_check_bit(swept[i], word, bit_index - 64);
        end
      end
      mbist_leave();
      foreach (swept[i]) begin
        for (int attempt = 0; attempt < 20; attempt++) begin
          load(i % 2, {swept[i], 4'h0}, 4'hF, result);
          if (result.status == STATUS_HIT) break;
          if (result.status == STATUS_MISS) u_load0.wait_wake_or(traffic.miss_delay);
          else cycles(2);
        end
        if (result.status != STATUS_HIT || !result.replay || result.error)
          model.report($sformatf("ecc: single errors in both words of dirty line %h gave %s replay %b error %b, expected hit replay 1 error 0",
                                 swept[i], status_name(result.status), result.replay, result.error));
      end
      set_control(CONTROL_DEFAULT);
    end

    step("uncorrectable events on both loads every cycle until the count saturates");
    begin
      longint      first_hits;
      line_t       hot [2];
      logic [15:0] value;
      pool(19'h73000, 3, 8'd210, 1);
      for (int bank = 0; bank < 2; bank++) begin
        hot[bank] = make_line(19'h73000, 8'd210, bank[0]);
        traffic.poison_lines[hot[bank]] = 2'b11;
        traffic.load_lines[bank] = '{hot[bank]};
      end
      mixed(100, 0, 0, 0);
      first_hits = model.error_hits;
      cycles(SATURATION_CYCLES);
      drain(20000);
      settle_logs();
      u_ring.read_register(REG_UNCORRECTABLE, value);
      if (model.error_hits - first_hits < 64'd65535)
        model.report($sformatf("ecc: bench error, only %0d uncorrectable hits, too few to saturate the count",
                               model.error_hits - first_hits));
      else if (value != 16'hFFFF)
        model.report($sformatf("ecc: uncorrectable count %h after %0d events, expected to saturate at ffff", value,
                               model.error_hits - first_hits));

      step("the same with stores and evictions of the poisoned lines, with the count held at saturation");
      for (int bank = 0; bank < 2; bank++) begin
        for (int i = 0; i < 5; i++) traffic.load_lines[bank].push_back(hot[bank]);
        traffic.load_lines[bank].push_back(make_line(19'h73003, 8'd210, bank[0]));
        traffic.load_lines[bank].push_back(make_line(19'h73006, 8'd210, bank[0]));
      end
      traffic.store_lines = '{hot[0], hot[1]};
      mixed(100, 10, 0, 0);
      traffic.store_full_percent = 0;
      traffic.store_word_percent = 0;
      cycles(SATURATION_CYCLES / 4);
      drain(20000);
      traffic.poison_lines.delete();
      settle_logs();
      check_register(REG_UNCORRECTABLE, 16'hFFFF, "uncorrectable count held at saturation");
      send_command(COMMAND_CLEAR);
      check_register(REG_UNCORRECTABLE, 16'h0000, "uncorrectable count cleared after saturation");
      traffic.store_full_percent = 20;
      traffic.store_word_percent = 20;
    end

    step("error-free traffic around the faulty lines");
    pool(19'h72000, 3, 8'd200, 6);
    mixed(50, 30, 10, 20);
    cycles(1000);
    drain(20000);
    sweep();
  endtask

  // TAG PARITY ERRORS
  task automatic run_parity_errors();
    line_t        lines [$];
    line_t        others [$];
    load_result_t result;
    logic [15:0]  value;
    int           way;
    int           ways [10];

    set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_line(19'h74000 + 19'(i), 8'(20 * i + 7), i[0]));
      others.push_back(fresh_in_set(lines[i]));
      line_hit(i % 2, lines[i]);
      line_hit(1 - i % 2, others[i]);
    end
    cycles(40);

    step("one bit of each kind in a way entry: tag, valid, dirty and parity");
    mbist_enter();
    flip_entry_bit(lines[0], 4, ways[0]);
    flip_entry_bit(lines[1], 19, ways[1]);
    set_dirty(lines[2]);
    flip_entry_bit(lines[2], 20, ways[2]);
    flip_entry_bit(lines[3], 22, ways[3]);
    u_mbist.finish();
    mbist_leave();
    cycles(40);
    for (int i = 0; i < 4; i++) begin
      load(i % 2, {lines[i], 4'h0}, 4'hF, result);
      if (!result.error || result.status == STATUS_HIT)
        model.report($sformatf("parity: entry of line %h with bit flipped gave %s error %b, expected miss with error",
                               lines[i], status_name(result.status), result.error));
      line_hit(i % 2, lines[i]);
    end

    step("the failing entry is marked, and the marked way is skipped by replacement");
    mbist_enter();
    begin
      logic [47:0] tags;
      logic [63:0] word;
      u_mbist.read(macro_number(bank_of(lines[0]), MACRO_TAG), set_of(lines[0]), word);
      tags = word[47:0];
      if (!tag_entry_parity_ok(tags[24*ways[0] +: 24]) || tags[24*ways[0] + 19] || !tags[24*ways[0] + 20])
        model.report($sformatf("parity: entry of way %0d in set of line %h is %h, expected marked", ways[0], lines[0],
                               tags[24*ways[0] +: 24]));
    end

    step("a victim that is marked, or that fails parity at the victim read only");
    write_entry(lines[5], 0, tag_entry(19'h0, 1'b0, 1'b1));
    model.inject_parity_fault(lines[5]);
    flip_entry_bit(lines[4], 12, ways[4]);
    model.forget_residents();
    u_mbist.finish();
    mbist_leave();
    line_hit(0, fresh_in_set(lines[5]));
    line_hit(1, fresh_in_set(lines[5]));
    expect_load(0, lines[5], STATUS_MISS, "parity: line pushed out of the only free way");

    step("an entry that fails parity first at the victim read");
    set_control((CONTROL_DEFAULT & ~CONTROL_PARITY) | CONTROL_RETAIN);
    traffic.fill_beat_percent = 0;
    fork
      line_hit(0, fresh_in_set(lines[4]));
      begin
        cycles(10);
        set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
        traffic.fill_beat_percent = 100;
      end
    join
    line_hit(1, fresh_in_set(lines[4]));

    step("both ways marked: new lines of the set are kept once and never written");
    mbist_enter();
    write_entry(lines[6], 0, tag_entry(19'h0, 1'b0, 1'b1));
    write_entry(lines[6], 1, tag_entry(19'h0, 1'b0, 1'b1));
    model.forget_residents();
    mbist_leave();
    begin
      line_t fresh;
      fresh = fresh_in_set(lines[6]);
      line_hit(0, fresh);
      cycles(45);
      load(0, {fresh, 4'h0}, 4'hF, result);
      expect_status("parity: both ways marked", result, STATUS_MISS);
      line_hit(0, fresh);
    end

    step("a marked way in each bank: new lines of the set all take the other way");
    begin
      line_t        first [4];
      line_t        second [4];
      logic [23:0]  marked_entry;
      marked_entry = tag_entry(19'h0, 1'b0, 1'b1);

      // Case 2 * way + bank marks that way in set 201 + way of that bank, and leaves the other way invalid.
      mbist_enter();
      for (int index = 0; index < 4; index++)
        u_mbist.write(macro_number(index[0], MACRO_TAG), 8'(201 + index / 2), 64'(marked_entry) << (24 * (index / 2)),
                      64'hFFFF_FFFF_FFFF);
      model.forget_residents();
      mbist_leave();

      // The first line takes the invalid way. The LRU bit then names the marked way, which must be passed over,
      // so the second line replaces the first.
      for (int index = 0; index < 4; index++) begin
        first[index] = fresh_in_set(make_line(19'h0, 8'(201 + index / 2), index[0]));
        second[index] = fresh_in_set(first[index]);
        line_hit(index % 2, first[index]);
        line_hit(index % 2, second[index]);
      end
      for (int index = 0; index < 4; index++)
        expect_load(index % 2, first[index], STATUS_MISS,
                    $sformatf("parity: first line beside marked way %0d of bank %0d", index / 2, index % 2));
      mbist_enter();
      for (int index = 0; index < 4; index++) begin
        logic [63:0] word;
        int          marked;
        marked = index / 2;
        u_mbist.read(macro_number(index[0], MACRO_TAG), 8'(201 + marked), word);
        if (word[24*marked +: 24] != marked_entry || !word[24*(1-marked) + 19]
            || word[24*(1-marked) +: 19] != tag_of(first[index]))
          model.report($sformatf("parity: set %0d of bank %0d holds %h, expected way %0d marked and line %h in the other",
                                 201 + marked, index % 2, word[47:0], marked, first[index]));
      end
      mbist_leave();
    end

    step("the release command turns marked entries into invalid ones");
    // The release walk has no stated length, so the test waits and then reads the tags back.
    send_command(COMMAND_RELEASE);
    cycles(1100);
    mbist_enter();
    begin
      logic [63:0] word;
      u_mbist.read(macro_number(bank_of(lines[6]), MACRO_TAG), set_of(lines[6]), word);
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (word[24*candidate + 20] && !word[24*candidate + 19])
          model.report($sformatf("parity: way %0d of the set of line %h still marked after the release command (%h)",
                                 candidate, lines[6], word[47:0]));
      end
    end
    mbist_leave();
    begin
      line_t first;
      line_t second;
      first = fresh_in_set(lines[6]);
      second = fresh_in_set(lines[6]);
      line_hit(0, first);
      line_hit(1, second);
      cycles(45);
      load(0, {first, 4'h0}, 4'hF, result);
      expect_status("parity: set after the release command", result, STATUS_HIT);
      load(1, {second, 4'h0}, 4'hF, result);
      expect_status("parity: set after the release command", result, STATUS_HIT);
    end

    step("with the check off nothing is flagged, and the flip shows once the check is back on");
    set_control((CONTROL_DEFAULT & ~CONTROL_PARITY) | CONTROL_RETAIN);
    mbist_enter();
    flip_entry_bit(lines[7], 20, ways[7]);
    model.mark_dirty(lines[7]);
    mbist_leave();
    load(1, {lines[7], 4'h0}, 4'hF, result);
    if (result.error || result.status != STATUS_HIT)
      model.report($sformatf("parity: check off gave %s error %b, expected hit without error",
                             status_name(result.status), result.error));
    set_control(CONTROL_DEFAULT | CONTROL_RETAIN);
    load(1, {lines[7], 4'h0}, 4'hF, result);
    if (!result.error || result.status == STATUS_HIT)
      model.report($sformatf("parity: check on again gave %s error %b, expected miss with error",
                             status_name(result.status), result.error));

    step("a crossing load that reads a failing entry in each bank adds two to parity_count");
    begin
      line_t       even_line;
      line_t       odd_line;
      line_t       even_other;
      line_t       odd_other;
      logic [15:0] parity_before;
      even_line = make_line(19'h76000, 8'd99, 1'b0);
      odd_line = make_line(19'h76000, 8'd99, 1'b1);
      even_other = fresh_in_set(even_line);
      odd_other = fresh_in_set(odd_line);
      line_hit(0, even_line);
      line_hit(1, odd_line);
      line_hit(0, even_other);
      line_hit(1, odd_other);
      cycles(40);
      mbist_enter();
      flip_entry_bit(even_other, 3, way);
      flip_entry_bit(odd_other, 9, way);
      mbist_leave();
      settle_logs();
      u_ring.read_register(REG_PARITY, parity_before);
      load(0, {even_line, 4'h8}, 4'hF, result);
      if (result.status != STATUS_HIT || !result.error)
        model.report($sformatf("parity: crossing load of %h gave %s error %b, expected hit with error", even_line,
                               status_name(result.status), result.error));
      settle_logs();
      check_register(REG_PARITY, parity_before + 16'd2, "parity count after one crossing load");
    end

    settle_logs();
    u_ring.read_register(REG_PARITY, value);
    if (value < 16'd6) model.report($sformatf("parity: parity count %0d, expected at least 6", value));
    send_command(COMMAND_CLEAR | COMMAND_RELEASE);
    check_register(REG_PARITY, 16'h0000, "parity count after clear");
    set_control(CONTROL_DEFAULT);

    pool(19'h75000, 3, 8'd7, 8);
    mixed(50, 30, 10, 20);
    cycles(1000);
    drain(20000);
    sweep();
  endtask

endmodule
