module dcu_load_agent
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
  import dcu_traffic_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  output logic [31:0]  addr,
  output logic [3:0]   size,
  input  logic         ready,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  input  logic [1:0]   rsp_status,
  input  logic         rsp_replay,
  input  logic         rsp_error,
  input  logic         ld_wake,
  input  logic         first_valid,    // load 0 request, seen by load 1
  input  logic         first_ready,
  input  logic [31:0]  first_addr,
  input  logic [3:0]   first_size
);

  localparam real DRIVE_DELAY = 0.5;

  typedef struct {
    logic [31:0] addr;
    logic [3:0]  size;
    longint      first_cycle;
    longint      ready_cycles;    // cycles waited with ready 1
    longint      issue_after;
    bit          wait_wake;
    int          tag;             // directed load number, -1 for random traffic
  } request_t;

  request_t      waiting [$];     // random loads to reissue
  request_t      directed [$];    // directed loads, issued once each
  request_t      current;
  bit            presenting;
  request_t      inflight_request [$];
  load_record_t  inflight [$];
  load_record_t  answered;
  request_t      answered_request;
  bit            answer_pending;
  logic [1:0]    answered_status;
  logic [127:0]  answered_data;
  load_result_t  results [int];
  int            next_tag;
  longint        miss_expect_cycle [$];
  line_t         miss_expect_line0 [$];
  line_t         miss_expect_line1 [$];

  logic          next_valid;
  logic [31:0]   next_addr;
  logic [3:0]    next_size;

  bit            reset_seen;     // rst_n sampled low at least once

  initial begin
    reset_seen = 1'b0;
    valid = 1'b0;
    addr = '0;
    size = '0;
    next_valid = 1'b0;
    next_addr = '0;
    next_size = '0;
    presenting = 1'b0;
    answer_pending = 1'b0;
    next_tag = 0;
  end

  // DRIVE
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    valid = next_valid;
    addr = next_addr;
    size = next_size;
  end

  // DIRECTED LOADS
  // Directed loads are presented back to back, so posting one per cycle gives one acceptance per cycle.
  function automatic int post_tagged(logic [31:0] load_addr, logic [3:0] load_size);
    request_t request;
    int tag;
    tag = next_tag;
    next_tag++;
    request.addr = load_addr;
    request.size = load_size;
    request.first_cycle = model.cycle;
    request.ready_cycles = 0;
    request.issue_after = 0;
    request.wait_wake = 1'b0;
    request.tag = tag;
    directed.push_back(request);
    return tag;
  endfunction

  task automatic wait_result(input int tag, output load_result_t result);
    while (!results.exists(tag)) @(negedge clk);
    result = results[tag];
    results.delete(tag);
  endtask

  task automatic load(input logic [31:0] load_addr, input logic [3:0] load_size, output load_result_t result);
    wait_result(post_tagged(load_addr, load_size), result);
  endtask

  // Reissues after a retry, a replay or a miss as the core does, and stops at a hit.
  task automatic load_until_hit(input logic [31:0] load_addr, input logic [3:0] load_size, input int tries,
                                output load_result_t result);
    for (int attempt = 0; attempt < tries; attempt++) begin
      load(load_addr, load_size, result);
      if (result.status == STATUS_HIT && !result.replay) return;
      if (result.status == 2'b11) return;
      if (result.status == STATUS_MISS) wait_wake_or(traffic.miss_delay);
      else repeat ($urandom_range(traffic.retry_delay_max + 1, 1)) @(posedge clk);
    end
    model.report($sformatf("load%0d: %h size %0d did not hit after %0d tries", PORT, load_addr, load_size, tries));
  endtask

  // Queues a load that is reissued like core traffic until it hits.
  function automatic void post(logic [31:0] load_addr, logic [3:0] load_size);
    request_t request;
    request.addr = load_addr;
    request.size = load_size;
    request.first_cycle = model.cycle;
    request.ready_cycles = 0;
    request.issue_after = 0;
    request.wait_wake = 1'b0;
    request.tag = -1;
    waiting.push_back(request);
  endfunction

  task automatic wait_wake_or(input int cycles);
    bit woken;
    wait_wake(cycles, woken);
  endtask

  task automatic wait_wake(input int cycles, output bit woken);
    woken = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (ld_wake) begin
        woken = 1'b1;
        break;
      end
    end
    @(posedge clk);
  endtask

  function automatic bit idle();
    return !presenting && directed.size() == 0 && inflight.size() == 0 && !answer_pending && waiting.size() == 0;
  endfunction

  function automatic int directed_count();
    return directed.size() + int'(presenting && current.tag >= 0);
  endfunction

  function automatic bit inflight_empty();
    return inflight.size() == 0 && !answer_pending;
  endfunction

  function automatic void drop_random();
    waiting.delete();
    if (presenting && current.tag < 0) presenting = 1'b0;
  endfunction

  // RESPONSE CHECK
  function automatic string describe(load_record_t record);
    return $sformatf("load%0d addr %h size %0d accepted in cycle %0d", PORT, record.addr, record.size,
                     record.accept_cycle);
  endfunction

  function automatic void check_answer(load_record_t record, logic [1:0] status, logic [127:0] data, logic replay,
                             logic error);
    bit quiet;
    bit parity_ok;
    parity_ok = record.parity_allowed && (model.parity_enable || !model.settings_settled);
    quiet = model.retry_forbidden(record.accept_cycle);
    if (model.poison_reached(record)) record.error_allowed = 1'b1;
    model.trace_note($sformatf("load%0d flags replay %b error %b for %h accepted %0d", PORT, replay, error, record.addr,
                               record.accept_cycle));
    if (record.must_retry) begin
      model.retries++;
      if (status != STATUS_RETRY)
        model.report($sformatf("%s: status %b, expected retry because load 0 asked for its bank", describe(record),
                               status));
      if (replay || error)
        model.report($sformatf("%s: flags replay %b error %b on an arbitration retry", describe(record), replay,
                               error));
      return;
    end
    if (quiet && status == STATUS_RETRY)
      model.report($sformatf("%s: retry with no store in the 16 cycles before and no fill-path work since then",
                             describe(record)));
    case (status)
      STATUS_HIT: begin
        model.hits++;
        if (error) model.error_hits++;
        if (!model.requested.exists(record.line0) || (record.crossing && !model.requested.exists(record.line1)))
          model.report($sformatf("%s: hit on a line that was never fetched since the tags were cleared",
                                 describe(record)));
        if (replay && !record.replay_allowed)
          model.report($sformatf("%s: replay 1 with no error in the words used", describe(record)));
        if (error && !record.error_allowed && !parity_ok)
          model.report($sformatf("%s: error 1 with no error in the words or tags used", describe(record)));
        if (record.poison_required && !error)
          model.report($sformatf("%s: used a poisoned word but error is 0", describe(record)));
        if (!replay && !(error && record.error_allowed)) begin
          if (data !== record.data)
            model.report($sformatf("%s: data %h, expected %h", describe(record), data, record.data));
          else if (!replay && !error
                   && !model.disturbed_between(record.accept_cycle - 64, record.accept_cycle + LOAD_LATENCY - 1)) begin
            // Only a hit after a quiet spell proves the line is in the array, since a fill write can come late.
            model.note_hit(record.line0, record.epoch0);
            if (record.crossing) model.note_hit(record.line1, record.epoch1);
          end
        end
      end
      STATUS_MISS: begin
        model.misses++;
        if (replay) model.report($sformatf("%s: replay 1 on a miss", describe(record)));
        if (error && !parity_ok) model.report($sformatf("%s: error 1 on a miss", describe(record)));
        if (model.still_resident(record) && model.normal_settings())
          model.report($sformatf("%s: miss on a line that hit before and was not replaced", describe(record)));
        miss_expect_cycle.push_back(record.accept_cycle);
        miss_expect_line0.push_back(record.line0);
        miss_expect_line1.push_back(record.crossing ? record.line1 : record.line0);
      end
      STATUS_RETRY: begin
        model.retries++;
        if (replay) model.report($sformatf("%s: replay 1 on a retry", describe(record)));
        if (error && !parity_ok) model.report($sformatf("%s: error 1 on a retry", describe(record)));
      end
      default: begin
        model.report($sformatf("%s: status 2'b11", describe(record)));
      end
    endcase
  endfunction

  // Every miss allocates a buffer, whose fill request must follow.
  function automatic void check_miss_requests();
    for (int i = miss_expect_cycle.size() - 1; i >= 0; i--) begin
      bit done;
      done = 1'b0;
      if (model.last_request_cycle(miss_expect_line0[i]) >= miss_expect_cycle[i] + 3) done = 1'b1;
      if (model.last_request_cycle(miss_expect_line1[i]) >= miss_expect_cycle[i] + 3) done = 1'b1;
      if (done) begin
        miss_expect_cycle.delete(i);
        miss_expect_line0.delete(i);
        miss_expect_line1.delete(i);
      end else if (model.cycle - miss_expect_cycle[i] > 2000) begin
        model.report($sformatf("load%0d: miss of line %h in cycle %0d got no fill request", PORT,
                               miss_expect_line0[i], miss_expect_cycle[i]));
        miss_expect_cycle.delete(i);
        miss_expect_line0.delete(i);
        miss_expect_line1.delete(i);
      end
    end
  endfunction

  // Reissue as the core does, after ld_wake or a fixed delay.
  function automatic void schedule(request_t request, logic [1:0] status, logic replay, logic error,
                                   longint accept_cycle);
    load_result_t result;
    if (request.tag >= 0) begin
      result.status = status;
      result.replay = replay;
      result.error = error;
      result.data = answered_data;
      result.cycle = model.cycle;
      result.accept_cycle = accept_cycle;
      results[request.tag] = result;
      return;
    end
    if (status == STATUS_HIT && (!replay || error)) return;
    if (status == STATUS_MISS) begin
      request.wait_wake = 1'b1;
      request.issue_after = model.cycle + traffic.miss_delay;
    end else begin
      request.wait_wake = 1'b0;
      request.issue_after = model.cycle + $urandom_range(traffic.retry_delay_max, 0);
    end
    waiting.push_back(request);
  endfunction

  // SAMPLE
  // Outputs are undefined until rst_n has been sampled low, so nothing is judged before that.
  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
  end

  always @(negedge clk iff reset_seen) begin
    if (!rst_n) begin
      if (ready || rsp_valid || rsp_status != 2'b00 || rsp_data != '0 || rsp_replay || rsp_error)
        model.report($sformatf("load%0d: ready %b rsp_valid %b status %b replay %b error %b in reset", PORT, ready,
                               rsp_valid, rsp_status, rsp_replay, rsp_error));
      foreach (inflight_request[i]) begin
        if (inflight_request[i].tag >= 0) schedule(inflight_request[i], 2'b11, 1'b0, 1'b0, inflight[i].accept_cycle);
      end
      if (answer_pending && answered_request.tag >= 0)
        schedule(answered_request, 2'b11, 1'b0, 1'b0, answered.accept_cycle);
      inflight.delete();
      inflight_request.delete();
      answer_pending = 1'b0;
      miss_expect_cycle.delete();
      miss_expect_line0.delete();
      miss_expect_line1.delete();
      drop_random();
    end else begin
      // flags of the previous response
      if (answer_pending) begin
        answer_pending = 1'b0;
        check_answer(answered, answered_status, answered_data, rsp_replay, rsp_error);
        schedule(answered_request, answered_status, rsp_replay, rsp_error, answered.accept_cycle);
      end else if (rsp_replay || rsp_error) begin
        model.report($sformatf("load%0d: replay %b error %b without a response in the cycle before", PORT, rsp_replay,
                               rsp_error));
      end

      // response
      if (inflight.size() > 0 && inflight[0].accept_cycle + LOAD_LATENCY == model.cycle) begin
        if (!rsp_valid) begin
          model.report($sformatf("%s: no response in cycle %0d", describe(inflight[0]), model.cycle));
          if (inflight_request[0].tag >= 0) schedule(inflight_request[0], 2'b11, 1'b0, 1'b0, inflight[0].accept_cycle);
          else schedule(inflight_request[0], STATUS_RETRY, 1'b0, 1'b0, inflight[0].accept_cycle);
        end else begin
          if (rsp_status != STATUS_HIT && rsp_data != '0)
            model.report($sformatf("%s: status %b with data %h, expected zero", describe(inflight[0]), rsp_status,
                                   rsp_data));
          // the buffer was allocated at ALN, a cycle before the response
          if (rsp_status == STATUS_MISS) begin
            model.fill_activity(model.cycle - 1, model.cycle);
            model.disturb();
          end
          model.trace_note($sformatf("load%0d response status %b data %h for %h", PORT, rsp_status, rsp_data,
                               inflight[0].addr));
          answered = inflight[0];
          answered_request = inflight_request[0];
          answered_status = rsp_status;
          answered_data = rsp_data;
          answer_pending = 1'b1;
        end
        void'(inflight.pop_front());
        void'(inflight_request.pop_front());
      end else begin
        if (rsp_valid) model.report($sformatf("load%0d: response in cycle %0d with no load accepted 5 cycles before",
                                              PORT, model.cycle));
        if (rsp_status != 2'b00 || rsp_data != '0)
          model.report($sformatf("load%0d: status %b data %h without a response", PORT, rsp_status, rsp_data));
      end

      // acceptance
      if (valid && ready) begin
        load_record_t record;
        if (!presenting) model.report($sformatf("load%0d: bench error, accepted with nothing presented", PORT));
        record.accept_cycle = model.cycle;
        record.addr = addr;
        record.size = size;
        record.tag = current.tag;
        model.expect_load(record);
        record.must_retry = 1'b0;
        if (PORT == 1 && first_valid && first_ready) begin
          logic [1:0] first_banks;
          first_banks = (int'(first_addr[3:0]) + int'(first_size) > 15) ? 2'b11 : (first_addr[4] ? 2'b10 : 2'b01);
          if ((first_banks & record.banks) != 2'b00) record.must_retry = 1'b1;
        end
        model.loads_accepted++;
        model.trace_note($sformatf("load%0d accepted addr %h size %0d", PORT, addr, size));
        inflight.push_back(record);
        inflight_request.push_back(current);
        presenting = 1'b0;
      end else if (presenting && ready) begin
        current.ready_cycles++;
      end

      check_miss_requests();
      if (ld_wake) begin
        foreach (waiting[i]) begin
          if (waiting[i].wait_wake) waiting[i].issue_after = model.cycle;
          waiting[i].wait_wake = 1'b0;
        end
      end
      foreach (waiting[i]) begin
        if (ready) waiting[i].ready_cycles++;
        if (waiting[i].ready_cycles > traffic.progress_limit) begin
          model.report($sformatf("load%0d: %h size %0d first issued in cycle %0d never hit", PORT, waiting[i].addr,
                                 waiting[i].size, waiting[i].first_cycle));
          waiting[i].ready_cycles = 0;
        end
      end
    end

    // next request
    if (!presenting) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        presenting = 1'b1;
      end else if (rst_n) begin
        for (int i = 0; i < waiting.size(); i++) begin
          if (model.cycle >= waiting[i].issue_after) begin
            current = waiting[i];
            waiting.delete(i);
            presenting = 1'b1;
            break;
          end
        end
        if (!presenting && traffic.chance(traffic.load_percent[PORT])) begin
          traffic.pick_load(PORT, current.addr, current.size);
          current.first_cycle = model.cycle;
          current.ready_cycles = 0;
          current.issue_after = 0;
          current.wait_wake = 1'b0;
          current.tag = -1;
          presenting = 1'b1;
        end
      end
    end
    next_valid = presenting;
    next_addr = presenting ? current.addr : 32'h0;
    next_size = presenting ? current.size : 4'h0;
  end

endmodule
