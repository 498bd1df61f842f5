module dcu_biu_model
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
  import dcu_traffic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_req_valid,
  output logic        fill_req_ready,
  input  logic [31:4] fill_req_addr,
  input  logic [1:0]  fill_req_id,

  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [1:0]  fill_id,
  output logic        fill_beat,
  output logic        fill_poison,
  output logic [63:0] fill_data,

  input  logic        evict_valid,
  output logic        evict_ready,
  input  logic [31:4] evict_addr,
  input  logic        evict_beat,
  input  logic        evict_poison,
  input  logic [63:0] evict_data
);

  localparam real DRIVE_DELAY = 0.5;

  typedef struct {
    logic [1:0]  id;
    line_t       line;
    line_data_t  data;
    logic [1:0]  poison;
    logic [1:0]  beats_left;
    longint      cycle;
  } request_t;

  request_t    outstanding [$];

  // beat on the fill port
  bit          presenting;
  logic [1:0]  beat_id;
  logic        beat_word;
  logic        beat_poison;
  logic [63:0] beat_data;

  // eviction in progress
  bit          evict_open;
  line_t       evict_line;
  logic [63:0] evict_low;
  logic        evict_low_poison;
  longint      evict_beat0_cycle;

  // previous cycle, for the valid/ready rules
  logic        last_req_waiting;
  logic [31:4] last_req_addr;
  logic [1:0]  last_req_id;
  logic        last_evict_waiting;
  logic [31:4] last_evict_addr;
  logic        last_evict_beat;
  logic        last_evict_poison;
  logic [63:0] last_evict_data;

  logic        in_reset;
  int          first_id;             // id of the first request after the last reset, -1 before it
  int          requests_of [line_t];
  logic [1:0]  last_id [line_t];
  longint      beat_cycle [word_key_t];  // cycle of the last beat of each word
  longint      release_cycle;
  longint      requests;
  longint      beats;

  logic        next_req_ready;
  logic        next_evict_ready;

  bit          reset_seen;           // rst_n sampled low at least once

  initial begin
    reset_seen = 1'b0;
    fill_req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_poison = 1'b0;
    fill_data = '0;
    evict_ready = 1'b0;
    presenting = 1'b0;
    evict_open = 1'b0;
    last_req_waiting = 1'b0;
    last_evict_waiting = 1'b0;
    in_reset = 1'b1;
    first_id = -1;
    release_cycle = 0;
    requests = 0;
    beats = 0;
    next_req_ready = 1'b0;
    next_evict_ready = 1'b0;
    beat_id = '0;
    beat_word = 1'b0;
    beat_poison = 1'b0;
    beat_data = '0;
  end

  // DRIVE
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    fill_req_ready = next_req_ready;
    evict_ready = next_evict_ready;
    fill_valid = presenting;
    fill_id = presenting ? beat_id : 2'b00;
    fill_beat = presenting ? beat_word : 1'b0;
    fill_poison = presenting ? beat_poison : 1'b0;
    fill_data = presenting ? beat_data : 64'h0;
  end

  function automatic bit idle();
    return outstanding.size() == 0 && !presenting && !evict_open;
  endfunction

  function automatic string describe();
    string text;
    text = $sformatf("presenting %b id %0d beat %0d, fill_ready %b;", presenting, beat_id, beat_word, fill_ready);
    foreach (outstanding[i])
      text = {text, $sformatf(" request id %0d line %h beats left %b from cycle %0d;", outstanding[i].id,
                              outstanding[i].line, outstanding[i].beats_left, outstanding[i].cycle)};
    return text;
  endfunction

  function automatic bit half_delivered();
    foreach (outstanding[i]) begin
      if (outstanding[i].beats_left == 2'b01 || outstanding[i].beats_left == 2'b10) return 1'b1;
    end
    return 1'b0;
  endfunction

  // EVICTION PORT
  function automatic void sample_eviction();
    if (last_evict_waiting) begin
      if (!evict_valid || evict_addr != last_evict_addr || evict_beat != last_evict_beat
          || evict_poison != last_evict_poison || evict_data != last_evict_data)
        model.report($sformatf("evict: beat of line %h changed or withdrawn before its transfer", last_evict_addr));
    end
    if (evict_open && evict_beat0_cycle == model.cycle - 1 && !(evict_valid && evict_beat))
      model.report($sformatf("evict: beat 1 of line %h not offered in the cycle after beat 0", evict_line));
    if (evict_valid) model.busy();
    if (evict_valid && evict_ready) begin
      if (!evict_open) begin
        if (evict_beat != 1'b0) model.report($sformatf("evict: line %h starts with beat 1", evict_addr));
        evict_open = 1'b1;
        evict_line = evict_addr;
        evict_low = evict_data;
        evict_low_poison = evict_poison;
        evict_beat0_cycle = model.cycle;
      end else begin
        if (evict_beat != 1'b1) model.report($sformatf("evict: line %h repeats beat 0", evict_addr));
        if (evict_addr != evict_line)
          model.report($sformatf("evict: address changed from %h to %h between the beats", evict_line, evict_addr));
        evict_open = 1'b0;
        model.evict_line(evict_line, {evict_data, evict_low}, {evict_poison, evict_low_poison});
      end
    end
    last_evict_waiting = evict_valid && !evict_ready;
    last_evict_addr = evict_addr;
    last_evict_beat = evict_beat;
    last_evict_poison = evict_poison;
    last_evict_data = evict_data;
  endfunction

  // FILL REQUEST PORT
  function automatic void sample_request();
    request_t request;
    logic [1:0] injected;
    if (last_req_waiting) begin
      if (!fill_req_valid || fill_req_addr != last_req_addr || fill_req_id != last_req_id)
        model.report($sformatf("fill_req: request of line %h changed or withdrawn before its transfer", last_req_addr));
    end
    if (fill_req_valid) model.busy();
    if (fill_req_valid && ((evict_open && evict_line == fill_req_addr) || (evict_valid && evict_addr == fill_req_addr)))
      model.report($sformatf("fill_req: line %h raised while its eviction is on the eviction port", fill_req_addr));
    if (fill_req_valid && fill_req_ready) begin
      requests++;
      if (int'(fill_req_id) >= LFB_COUNT_MAX)
        model.report($sformatf("fill_req: id %0d is past the last line-fill buffer", fill_req_id));
      foreach (outstanding[i]) begin
        if (outstanding[i].id == fill_req_id)
          model.report($sformatf("fill_req: id %0d reused for line %h while line %h still waits for beats", fill_req_id,
                                 fill_req_addr, outstanding[i].line));
        if (outstanding[i].line == fill_req_addr) begin
          logic [15:0] needed;
          logic [15:0] stored;
          needed = {{8{outstanding[i].beats_left[1]}}, {8{outstanding[i].beats_left[0]}}};
          stored = model.stores_since(fill_req_addr, outstanding[i].cycle - 200);
          if ((needed & ~stored) != 16'h0000)
            model.report($sformatf("fill_req: second request for line %h while its first buffer cannot be full",
                                   fill_req_addr));
        end
      end
      if (model.dropped_lines.exists(fill_req_addr))
        model.report($sformatf("fill_req: line %h was only written by a store with no byte enable", fill_req_addr));
      if (first_id < 0) first_id = int'(fill_req_id);
      requests_of[fill_req_addr] = requests_of.exists(fill_req_addr) ? requests_of[fill_req_addr] + 1 : 1;
      last_id[fill_req_addr] = fill_req_id;
      request.id = fill_req_id;
      request.line = fill_req_addr;
      request.data = model.backing_line(fill_req_addr);
      injected = traffic.poison_lines.exists(fill_req_addr) ? traffic.poison_lines[fill_req_addr] : 2'b00;
      if (traffic.chance(traffic.poison_percent)) injected[$urandom_range(1, 0)] = 1'b1;
      request.poison = model.backing_poison_of(fill_req_addr) | injected;
      request.beats_left = 2'b11;
      request.cycle = model.cycle;
      outstanding.push_back(request);
      model.fill_request(fill_req_addr);
    end
    last_req_waiting = fill_req_valid && !fill_req_ready;
    last_req_addr = fill_req_addr;
    last_req_id = fill_req_id;
  endfunction

  // FILL DATA PORT
  function automatic void sample_beat();
    if (!(presenting && fill_ready)) return;
    beats++;
    for (int i = 0; i < outstanding.size(); i++) begin
      if (outstanding[i].id == beat_id) begin
        model.trace_note($sformatf("fill beat id %0d line %h word %0d poison %b data %h", beat_id, outstanding[i].line,
                             beat_word, beat_poison, beat_data));
        outstanding[i].beats_left[beat_word] = 1'b0;
        beat_cycle[word_key(outstanding[i].line, beat_word)] = model.cycle;
        model.fill_beat(outstanding[i].line, beat_word, beat_poison, outstanding[i].cycle);
        if (outstanding[i].beats_left == 2'b00) outstanding.delete(i);
        break;
      end
    end
    presenting = 1'b0;
  endfunction

  function automatic logic [1:0] ready_beats(request_t request);
    if (!traffic.held_beats.exists(request.line)) return request.beats_left;
    return request.beats_left & ~traffic.held_beats[request.line];
  endfunction

  // Beats of any request, in either order, from fill_latency cycles after its request on. The beat chosen
  // here is driven in the next cycle.
  function automatic void choose_beat();
    int candidates [$];
    int pick;
    logic [1:0] available;
    if (presenting || !traffic.chance(traffic.fill_beat_percent)) return;
    foreach (outstanding[i]) begin
      if (ready_beats(outstanding[i]) != 2'b00 && model.cycle + 1 >= outstanding[i].cycle + traffic.fill_latency)
        candidates.push_back(i);
    end
    if (candidates.size() == 0) return;
    pick = candidates[$urandom_range(candidates.size() - 1, 0)];
    beat_id = outstanding[pick].id;
    available = ready_beats(outstanding[pick]);
    if (available == 2'b11) beat_word = traffic.beats_in_order ? 1'b0 : 1'($urandom_range(1, 0));
    else beat_word = available[1];
    beat_poison = outstanding[pick].poison[beat_word];
    beat_data = outstanding[pick].data[64*beat_word +: 64];
    if (beat_poison) beat_data = beat_data ^ {$urandom, $urandom} ^ 64'h1;
    presenting = 1'b1;
  endfunction

  // SAMPLE
  // Outputs are undefined until rst_n has been sampled low, so nothing is judged before that.
  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
  end

  always @(negedge clk iff reset_seen) begin
    if (!rst_n) begin
      if (fill_req_valid || fill_req_addr != '0 || fill_req_id != '0 || fill_ready || evict_valid || evict_addr != '0
          || evict_beat || evict_poison || evict_data != '0)
        model.report($sformatf("south ports not at their reset values in reset: fill_req_valid %b fill_ready %b evict_valid %b",
                               fill_req_valid, fill_ready, evict_valid));
      outstanding.delete();
      presenting = 1'b0;
      evict_open = 1'b0;
      last_req_waiting = 1'b0;
      last_evict_waiting = 1'b0;
      in_reset = 1'b1;
      first_id = -1;
      next_req_ready = 1'b0;
      next_evict_ready = 1'b0;
    end else begin
      if (in_reset) release_cycle = model.cycle;
      in_reset = 1'b0;
      // test_mode takes out the synchronizer edges, so fill_ready may then rise earlier
      if (fill_ready != (model.cycle >= release_cycle + FILL_READY_EDGE)
          && !(model.reset_bypassed && fill_ready && model.cycle > release_cycle))
        model.report($sformatf("fill_ready: %b in cycle %0d after the release of rst_n, expected to rise at edge %0d",
                               fill_ready, model.cycle - release_cycle, FILL_READY_EDGE));
      sample_eviction();
      sample_request();
      sample_beat();
      if (outstanding.size() > 0) model.busy();
      choose_beat();
      next_req_ready = traffic.chance(traffic.fill_req_ready_percent);
      next_evict_ready = traffic.chance(traffic.evict_ready_percent);
    end
  end

endmodule
