module dcu_store_agent
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
  import dcu_traffic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [31:4]  addr,
  output logic [15:0]  be,
  output logic [127:0] data
);

  localparam real DRIVE_DELAY = 0.5;

  typedef struct {
    line_t       line;
    logic [15:0] enables;
    line_data_t  data;
    int          tag;
  } store_t;

  store_t  directed [$];
  store_t  current;
  bit      presenting;
  bit      accepted;
  store_t  accepted_store;
  longint  accepted_cycle;
  bit      done [int];
  longint  accepted_at [int];
  int      next_tag;

  logic         next_valid;
  logic [31:4]  next_addr;
  logic [15:0]  next_be;
  logic [127:0] next_data;

  bit      reset_seen;           // rst_n sampled low at least once

  initial begin
    reset_seen = 1'b0;
    valid = 1'b0;
    addr = '0;
    be = '0;
    data = '0;
    presenting = 1'b0;
    accepted = 1'b0;
    next_tag = 0;
    next_valid = 1'b0;
    next_addr = '0;
    next_be = '0;
    next_data = '0;
  end

  // DRIVE
  // A store accepted in a cycle is ordered after the loads of that cycle, so it reaches the model at the edge.
  always @(posedge clk) begin
    if (accepted) begin
      model.apply_store(accepted_store.line, accepted_store.enables, accepted_store.data, accepted_cycle);
      if (accepted_store.tag >= 0) begin
        done[accepted_store.tag] = 1'b1;
        accepted_at[accepted_store.tag] = accepted_cycle;
      end
      accepted = 1'b0;
    end
    #(DRIVE_DELAY);
    valid = next_valid;
    addr = next_addr;
    be = next_be;
    data = next_data;
  end

  task automatic store_timed(input line_t line, input logic [15:0] enables, input line_data_t store_data,
                             output longint accept_cycle);
    store_t request;
    int tag;
    tag = next_tag;
    next_tag++;
    request.line = line;
    request.enables = enables;
    request.data = store_data;
    request.tag = tag;
    directed.push_back(request);
    while (!done.exists(tag)) @(posedge clk);
    done.delete(tag);
    accept_cycle = accepted_at[tag];
    accepted_at.delete(tag);
  endtask

  task automatic store(input line_t line, input logic [15:0] enables, input line_data_t store_data);
    longint accept_cycle;
    store_timed(line, enables, store_data, accept_cycle);
  endtask

  // Queues a store and returns at once.
  function automatic void post(line_t line, logic [15:0] enables, line_data_t store_data);
    store_t request;
    request.line = line;
    request.enables = enables;
    request.data = store_data;
    request.tag = -1;
    directed.push_back(request);
  endfunction

  function automatic bit idle();
    return !presenting && directed.size() == 0 && !accepted;
  endfunction

  // SAMPLE
  // Outputs are undefined until rst_n has been sampled low, so nothing is judged before that.
  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
  end

  always @(negedge clk iff reset_seen) begin
    if (!rst_n) begin
      if (ready) model.report("st_ready: 1 in reset");
      if (presenting && current.tag < 0 && directed.size() == 0) presenting = 1'b0;
    end else if (valid && ready) begin
      accepted = 1'b1;
      accepted_store = current;
      accepted_cycle = model.cycle;
      presenting = 1'b0;
      model.note_store_accepted(model.cycle);
    end
    if (!presenting) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        presenting = 1'b1;
      end else if (rst_n && traffic.chance(traffic.store_percent)) begin
        traffic.pick_store(current.line, current.enables, current.data);
        current.tag = -1;
        presenting = 1'b1;
      end
    end
    next_valid = presenting;
    next_addr = presenting ? current.line : '0;
    next_be = presenting ? current.enables : '0;
    next_data = presenting ? current.data : '0;
  end

endmodule
