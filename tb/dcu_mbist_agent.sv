module dcu_mbist_agent
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_en,
  input  logic        mbist_ready,
  output logic [3:0]  mbist_sel,
  output logic [7:0]  mbist_addr,
  output logic [63:0] mbist_wdata,
  output logic [63:0] mbist_wmask,
  output logic        mbist_we,
  output logic        mbist_re,
  input  logic [63:0] mbist_rdata,
  input  logic        ports_open
);

  localparam real DRIVE_DELAY = 0.5;

  typedef struct {
    logic        write;
    logic        read;
    logic [3:0]  sel;
    logic [7:0]  addr;
    logic [63:0] data;
    logic [63:0] mask;
    logic [63:0] expected;
    logic [63:0] compare;      // bits of the read to check
    int          tag;
  } access_t;

  typedef struct {
    longint      due;
    logic [63:0] expected;
    logic [63:0] compare;
    int          tag;
    logic [3:0]  sel;
    logic [7:0]  addr;
  } read_t;

  access_t     accesses [$];
  read_t       reads [$];
  logic [63:0] results [int];
  int          next_tag;

  logic        request;          // level of mbist_en
  longint      request_cycle;    // cycle in which mbist_en rose, -1 when it rose in reset
  bit          in_test;          // a request was taken and the ports have not reopened since
  logic        en_last_cycle;
  logic        ready_last_cycle;
  bit          holding;
  logic [63:0] held;
  longint      ready_cycles;
  longint      reads_checked;

  logic        next_we;
  logic        next_re;
  logic [3:0]  next_sel;
  logic [7:0]  next_addr;
  logic [63:0] next_wdata;
  logic [63:0] next_wmask;
  int          next_read_tag;
  logic [63:0] next_expected;
  logic [63:0] next_compare;

  bit          reset_seen;           // rst_n sampled low at least once

  initial begin
    reset_seen = 1'b0;
    mbist_en = 1'b0;
    mbist_sel = '0;
    mbist_addr = '0;
    mbist_wdata = '0;
    mbist_wmask = '0;
    mbist_we = 1'b0;
    mbist_re = 1'b0;
    request = 1'b0;
    request_cycle = -1;
    in_test = 1'b0;
    en_last_cycle = 1'b0;
    ready_last_cycle = 1'b0;
    holding = 1'b0;
    held = '0;
    next_tag = 0;
    ready_cycles = 0;
    reads_checked = 0;
    next_we = 1'b0;
    next_re = 1'b0;
    next_sel = '0;
    next_addr = '0;
    next_wdata = '0;
    next_wmask = '0;
    next_read_tag = -1;
    next_expected = '0;
    next_compare = '0;
  end

  // DRIVE
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    mbist_en = request;
    mbist_we = next_we;
    mbist_re = next_re;
    mbist_sel = next_sel;
    mbist_addr = next_addr;
    mbist_wdata = next_wdata;
    mbist_wmask = next_wmask;
  end

  // TEST SESSION
  task automatic enter(input int timeout, output bit granted);
    request = 1'b1;
    granted = 1'b0;
    for (int i = 0; i < timeout; i++) begin
      @(negedge clk);
      if (mbist_ready) begin
        granted = 1'b1;
        break;
      end
    end
    @(posedge clk);
    if (!granted) model.report($sformatf("mbist: mbist_ready did not rise within %0d cycles", timeout));
  endtask

  task automatic leave();
    while (accesses.size() != 0 || reads.size() != 0) @(negedge clk);
    request = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic drop_request();
    request = 1'b0;
  endtask

  task automatic raise_request();
    request = 1'b1;
  endtask

  // ACCESSES
  function automatic void post(logic write, logic read, logic [3:0] sel, logic [7:0] addr, logic [63:0] data, logic [63:0] mask,
                     logic [63:0] expected, logic [63:0] compare, int tag);
    access_t access;
    access.write = write;
    access.read = read;
    access.sel = sel;
    access.addr = addr;
    access.data = data;
    access.mask = mask;
    access.expected = expected;
    access.compare = compare;
    access.tag = tag;
    accesses.push_back(access);
  endfunction

  function automatic void write(int sel, logic [7:0] addr, logic [63:0] data, logic [63:0] mask);
    post(1'b1, 1'b0, 4'(sel), addr, data, mask, '0, '0, -1);
  endfunction

  function automatic void read_check(int sel, logic [7:0] addr, logic [63:0] expected, logic [63:0] compare);
    post(1'b0, 1'b1, 4'(sel), addr, '0, '0, expected, compare, -1);
  endfunction

  task automatic read(input int sel, input logic [7:0] addr, output logic [63:0] data);
    int tag;
    tag = next_tag;
    next_tag++;
    post(1'b0, 1'b1, 4'(sel), addr, '0, '0, '0, '0, tag);
    while (!results.exists(tag)) @(negedge clk);
    data = results[tag];
    results.delete(tag);
  endtask

  task automatic finish();
    while (accesses.size() != 0 || reads.size() != 0) @(negedge clk);
  endtask

  function automatic bit idle();
    return accesses.size() == 0 && reads.size() == 0;
  endfunction

  // SAMPLE
  // Outputs are undefined until rst_n has been sampled low, so nothing is judged before that.
  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
  end

  always @(negedge clk iff reset_seen) begin
    if (!rst_n) begin
      if (mbist_ready || mbist_rdata != 64'h0)
        model.report($sformatf("mbist: ready %b rdata %h in reset", mbist_ready, mbist_rdata));
      reads.delete();
      holding = 1'b0;
      request_cycle = -1;
      in_test = 1'b0;
    end else begin
      // A request that comes back before the block has left the test is answered by the walk
      // that is running, so it counts from the first one.
      if (ports_open && !mbist_en) in_test = 1'b0;
      if (mbist_en && !en_last_cycle && !in_test) request_cycle = model.cycle;
      if (mbist_en) in_test = 1'b1;
      if (mbist_ready != ready_last_cycle)
        $display("STEP cycle %0d mbist_ready %s", model.cycle, mbist_ready ? "rose" : "fell");
      if (mbist_ready && !ready_last_cycle && request_cycle >= 0
          && model.cycle - request_cycle < WALK_MIN_CYCLES)
        model.report($sformatf("mbist: mbist_ready rose %0d cycles after the request, before a whole walk",
                               model.cycle - request_cycle));
      if (mbist_ready && !en_last_cycle)
        model.report("mbist: mbist_ready 1 in the cycle after mbist_en was 0");

      // read data
      if (reads.size() > 0 && reads[0].due == model.cycle) begin
        if (((mbist_rdata ^ reads[0].expected) & reads[0].compare) != 64'h0)
          model.report($sformatf("mbist: read of macro %0d word %h gave %h, expected %h under mask %h", reads[0].sel,
                                 reads[0].addr, mbist_rdata, reads[0].expected, reads[0].compare));
        if (mbist_rdata & ~width_mask(macro_width(int'(reads[0].sel))))
          model.report($sformatf("mbist: read of macro %0d gave %h, not zero-extended", reads[0].sel, mbist_rdata));
        if (reads[0].tag >= 0) results[reads[0].tag] = mbist_rdata;
        reads_checked++;
        held = mbist_rdata;
        holding = 1'b1;
        void'(reads.pop_front());
      end else if (holding && mbist_ready && mbist_rdata != held) begin
        model.report($sformatf("mbist: rdata changed from %h to %h with no read due", held, mbist_rdata));
        held = mbist_rdata;
      end

      // access of this cycle
      if (mbist_ready) ready_cycles++;
      if ((mbist_we || mbist_re) && !mbist_ready)
        model.report("mbist: bench error, access issued while mbist_ready is 0");
      if (mbist_re && mbist_ready) begin
        read_t entry;
        entry.due = model.cycle + MBIST_READ_LATENCY;
        entry.expected = next_expected;
        entry.compare = next_compare;
        entry.tag = next_read_tag;
        entry.sel = mbist_sel;
        entry.addr = mbist_addr;
        reads.push_back(entry);
      end
    end
    en_last_cycle = mbist_en;
    ready_last_cycle = rst_n && mbist_ready;

    // Idle cycles and reads carry random values on the inputs they do not use.
    next_we = 1'b0;
    next_re = 1'b0;
    next_read_tag = -1;
    next_sel = 4'($urandom);
    next_addr = 8'($urandom);
    next_wdata = {$urandom, $urandom};
    next_wmask = {$urandom, $urandom};
    if (accesses.size() > 0 && mbist_ready && request && rst_n) begin
      access_t access;
      access = accesses.pop_front();
      next_we = access.write;
      next_re = access.read;
      next_sel = access.sel;
      next_addr = access.addr;
      if (access.write) begin
        next_wdata = access.data;
        next_wmask = access.mask;
      end
      next_expected = access.expected;
      next_compare = access.compare;
      next_read_tag = access.tag;
    end
  end

endmodule
