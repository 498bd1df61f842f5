module dcu_ring_agent
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
  import dcu_traffic_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  localparam real DRIVE_DELAY = 2.0;

  typedef struct {
    logic [31:0] message;
    int          tag;
  } command_t;

  longint      ring_cycle;
  logic [15:0] control;              // ring copy of the settings
  logic [15:0] way_lock;

  command_t    commands [$];
  bit          sent [int];
  logic [16:0] responses [int];     // answered, value
  int          response_edge [int]; // edge after the last release that sampled the read
  int          next_tag;

  bit          driving;
  command_t    current;

  // message sampled at the last edge
  bit          last_valid;
  logic [31:0] last_message;
  int          last_tag;
  int          last_edge;
  bit          last_lost;

  bit          in_reset;
  int          edges_after_release;    // edges that sampled ring_rst_n as 1
  realtime     edge_time;
  longint      messages_checked;
  realtime     last_write_time;        // sampling edge of the last settings write or command
  realtime     last_command_time;      // sampling edge of the last command
  logic [15:0] last_command;

  bit          reset_seen;           // ring_rst_n sampled low at least once
  bit          bypassed;             // test_mode takes out the node's reset synchronizer

  initial begin
    reset_seen = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_cycle = 0;
    control = CONTROL_DEFAULT;
    way_lock = 16'h0000;
    next_tag = 0;
    driving = 1'b0;
    last_valid = 1'b0;
    last_message = '0;
    last_tag = -1;
    last_edge = 0;
    last_lost = 1'b0;
    in_reset = 1'b1;
    edges_after_release = 0;
    edge_time = 0;
    messages_checked = 0;
    last_write_time = 0;
    last_command_time = -1.0e9;
    last_command = 16'h0000;
    bypassed = 1'b0;
  end

  // DRIVE
  always @(posedge ring_clk) begin
    ring_cycle++;
    edge_time = $realtime;
    if (ring_rst_n) edges_after_release++;
    else edges_after_release = 0;
    #(DRIVE_DELAY);
    ring_in_valid = driving;
    ring_in_data = driving ? current.message : 32'h0;
  end

  function automatic int post(logic [31:0] message);
    command_t command;
    int tag;
    tag = next_tag;
    next_tag++;
    command.message = message;
    command.tag = tag;
    commands.push_back(command);
    return tag;
  endfunction

  task automatic send(input logic [31:0] message, output int tag);
    tag = post(message);
    while (!sent.exists(tag)) @(negedge ring_clk);
    sent.delete(tag);
  endtask

  // A message posted just after a rising edge is driven after the next one and sampled at the edge after that.
  task automatic post_sampled_from(input logic [31:0] message, input realtime earliest, output int tag);
    realtime period;
    @(posedge ring_clk);
    period = $realtime;
    @(posedge ring_clk);
    period = $realtime - period;
    while ($realtime + 2.0 * period < earliest) @(posedge ring_clk);
    #(1.0);
    tag = post(message);
  endtask

  // Settings words leave every 6 ring cycles, so posting at each count modulo 6 meets every step of a transfer.
  task automatic write_at_phase(input logic [7:0] register, input logic [15:0] value, input int phase);
    int tag;
    @(posedge ring_clk);
    while (ring_cycle % SETTINGS_RING_CYCLES != phase) @(posedge ring_clk);
    #(1.0);
    tag = post(ring_message(KIND_WRITE, RING_NODE, register, value));
    while (!sent.exists(tag)) @(negedge ring_clk);
    sent.delete(tag);
  endtask

  task automatic wait_response(input int tag, output logic [15:0] value, output bit answered, output int edge_index);
    while (!sent.exists(tag)) @(negedge ring_clk);
    sent.delete(tag);
    answered = responses[tag][16];
    value = responses[tag][15:0];
    edge_index = response_edge[tag];
    responses.delete(tag);
    response_edge.delete(tag);
  endtask

  task automatic write_register(input logic [7:0] register, input logic [15:0] value);
    int tag;
    send(ring_message(KIND_WRITE, RING_NODE, register, value), tag);
  endtask

  task automatic read_register(input logic [7:0] register, output logic [15:0] value);
    bit answered;
    read_answered(register, value, answered);
    if (!answered) model.report($sformatf("ring: read of register %h was lost", register));
  endtask

  task automatic read_answered(input logic [7:0] register, output logic [15:0] value, output bit answered);
    int tag;
    send(ring_message(KIND_READ, RING_NODE, register, 16'h0000), tag);
    while (!responses.exists(tag)) @(negedge ring_clk);
    answered = responses[tag][16];
    value = responses[tag][15:0];
    responses.delete(tag);
    response_edge.delete(tag);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic logic [15:0] register_value(logic [7:0] register);
    if (log_register(register) && last_edge <= LOG_ZERO_LAST_EDGE) return 16'h0000;
    case (register)
      REG_CONTROL:  return control & 16'h000F;
      REG_WAY_LOCK: return way_lock & 16'h0003;
      REG_COMMAND:  return 16'h0000;
      default:      return 16'h0000;
    endcase
  endfunction

  function automatic bit log_register(logic [7:0] register);
    return register >= REG_CORRECTED && register <= REG_FIRST_HIGH;
  endfunction

  // The error logs are checked by the tests that know their counts, except right after a ring reset.
  function automatic bit register_known(logic [7:0] register, int edge_index);
    return !log_register(register) || edge_index <= LOG_ZERO_LAST_EDGE;
  endfunction

  function automatic void release_command(bit lost);
    if (last_tag < 0) return;
    if (last_message[31:30] == KIND_READ) begin
      responses[last_tag] = lost ? 17'h00000 : {1'b1, ring_out_data[15:0]};
      response_edge[last_tag] = last_edge;
    end
    sent[last_tag] = 1'b1;
  endfunction

  // Settings and commands that reached the node, with the edge that sampled them.
  function automatic void note_applied();
    if (last_message[31:30] != KIND_WRITE || last_message[29:24] != RING_NODE) return;
    if (last_message[23:16] == REG_CONTROL || last_message[23:16] == REG_WAY_LOCK) last_write_time = edge_time;
    if (last_message[23:16] == REG_COMMAND) begin
      last_write_time = edge_time;
      last_command_time = edge_time;
      last_command = last_message[15:0];
    end
  endfunction

  function automatic void check_output();
    logic [31:0] expected;
    logic [15:0] value;
    bit          read_here;
    if (!last_valid || last_lost) begin
      if (ring_out_valid)
        model.report($sformatf("ring: out valid with data %h in ring cycle %0d with no message due", ring_out_data,
                               ring_cycle));
      if (last_valid) release_command(1'b1);
      return;
    end
    messages_checked++;
    note_applied();
    expected = last_message;
    read_here = last_message[31:30] == KIND_READ && last_message[29:24] == RING_NODE;
    if (read_here) begin
      value = register_value(last_message[23:16]);
      expected = {KIND_RESPONSE, RING_NODE, last_message[23:16], value};
    end
    if (!ring_out_valid) begin
      model.report($sformatf("ring: message %h sampled in ring cycle %0d was not passed on", last_message,
                             ring_cycle - 1));
    end else if (ring_out_data[31:16] != expected[31:16]
                 || (ring_out_data[15:0] != expected[15:0]
                     && (!read_here || register_known(last_message[23:16], last_edge)))) begin
      model.report($sformatf("ring: out %h for message %h, expected %h", ring_out_data, last_message, expected));
    end
    release_command(!ring_out_valid);
  endfunction

  function automatic logic [31:0] noise();
    logic [5:0] node;
    logic [1:0] kind;
    kind = 2'($urandom_range(3, 0));
    node = 6'($urandom_range(63, 0));
    if (node == RING_NODE && (kind == KIND_READ || kind == KIND_WRITE)) node = node + 6'h01;
    return ring_message(kind, node, 8'($urandom), 16'($urandom));
  endfunction

  // SAMPLE
  // Outputs are undefined until ring_rst_n has been sampled low, so nothing is judged before that.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) reset_seen = 1'b1;
  end

  always @(negedge ring_clk iff reset_seen) begin
    if (!ring_rst_n) begin
      if (ring_out_valid || ring_out_data != 32'h0)
        model.report($sformatf("ring: out valid %b data %h in ring_rst_n", ring_out_valid, ring_out_data));
      if (last_valid) release_command(1'b1);
      control = CONTROL_DEFAULT;
      way_lock = 16'h0000;
      in_reset = 1'b1;
      last_valid = ring_in_valid;
      last_message = ring_in_data;
      last_tag = driving ? current.tag : -1;
      last_edge = 0;
      last_lost = 1'b1;
    end else begin
      in_reset = 1'b0;
      check_output();
      last_valid = ring_in_valid;
      last_message = ring_in_data;
      last_tag = driving ? current.tag : -1;

      // the message on the input now is sampled at the next edge
      last_edge = edges_after_release + 1;
      last_lost = last_edge <= (bypassed ? 0 : RING_LOST_EDGES);
      if (ring_in_valid && ring_in_data[31:30] == KIND_WRITE && ring_in_data[29:24] == RING_NODE) begin
        if (last_lost)
          model.report("ring: bench error, settings written before the node leaves reset");
        if (ring_in_data[23:16] == REG_CONTROL) control = ring_in_data[15:0] & 16'h000F;
        if (ring_in_data[23:16] == REG_WAY_LOCK) way_lock = ring_in_data[15:0] & 16'h0003;
      end
    end
    driving = 1'b0;
    if (commands.size() > 0) begin
      current = commands.pop_front();
      driving = 1'b1;
    end else if (traffic.chance(traffic.ring_noise_percent)) begin
      current.message = noise();
      current.tag = -1;
      driving = 1'b1;
    end
  end

endmodule
