module dcu_port_monitor
  import dcu_tb_pkg::*;
  import dcu_ref_model_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ld0_ready,
  input  logic ld1_ready,
  input  logic st_ready,
  input  logic ld_wake,
  input  logic mbist_en,
  input  logic mbist_ready
);

  bit      in_reset;
  longint  release_cycle;
  bit      mbist_since_release;
  bit      open;                 // load ports opened and nothing closed them since
  logic    en_last_cycle;
  logic    en_two_cycles;        // mbist_en two cycles before
  logic    en_three_cycles;
  logic    en_four_cycles;
  longint  closed_until;         // readies must stay 0 up to this cycle
  logic    taken_now;            // mbist_en sampled 1 at an edge that takes it
  logic    taken_last_cycle;
  logic    taken_two_cycles;

  bit      reset_seen;           // rst_n sampled low at least once

  initial begin
    reset_seen = 1'b0;
    in_reset = 1'b1;
    release_cycle = 0;
    mbist_since_release = 1'b0;
    open = 1'b0;
    en_last_cycle = 1'b0;
    en_two_cycles = 1'b0;
    en_three_cycles = 1'b0;
    en_four_cycles = 1'b0;
    closed_until = 0;
    taken_now = 1'b0;
    taken_last_cycle = 1'b0;
    taken_two_cycles = 1'b0;
  end

  // Outputs are undefined until rst_n has been sampled low, so nothing is judged before that.
  always @(posedge clk) begin
    if (!rst_n) reset_seen = 1'b1;
  end

  always @(negedge clk iff reset_seen) begin
    if (!rst_n) begin
      if (ld_wake) model.report("ld_wake: 1 in reset");
      if (mbist_en) mbist_since_release = 1'b1;
      taken_now = 1'b0;
      in_reset = 1'b1;
      open = 1'b0;
      model.busy();
    end else begin
      if (in_reset) begin
        release_cycle = model.cycle;
        mbist_since_release = 1'b0;
        closed_until = model.cycle + TAG_INIT_CYCLES - (model.reset_bypassed ? 2 : 0);
      end
      in_reset = 1'b0;

      // ports closed by the tag initialization
      if (model.cycle <= closed_until && (ld0_ready || ld1_ready || st_ready || mbist_ready))
        model.report($sformatf("ready during tag initialization: ld0 %b ld1 %b st %b mbist %b, %0d cycles after release",
                               ld0_ready, ld1_ready, st_ready, mbist_ready, model.cycle - release_cycle));
      if (mbist_en) mbist_since_release = 1'b1;
      if (!mbist_since_release && model.cycle == release_cycle + PORTS_OPEN_CYCLES + 1 && !ld0_ready)
        model.report($sformatf("ld0_ready: ports not open %0d cycles after the release of rst_n", PORTS_OPEN_CYCLES));

      // Memory test closes the ports two cycles after mbist_en is sampled, at the latest. The edge right
      // after the one that ends a request by sampling 0 ignores mbist_en.
      if (en_two_cycles && !(!en_three_cycles && en_four_cycles) && (ld0_ready || ld1_ready || st_ready))
        model.report($sformatf("ready two cycles after mbist_en was 1: ld0 %b ld1 %b st %b", ld0_ready, ld1_ready,
                               st_ready));
      if (en_last_cycle && !mbist_en && !model.retain) closed_until = model.cycle + TAG_INIT_CYCLES;

      // A 1 at the ignored edge is no request, so the ports that reopened after a test must stay open.
      taken_now = mbist_en && !(!en_last_cycle && taken_two_cycles);
      if (taken_last_cycle) open = 1'b0;

      // once open, the load ports stay open
      if (open && (!ld0_ready || !ld1_ready))
        model.report($sformatf("load ready fell outside reset and memory test: ld0 %b ld1 %b", ld0_ready, ld1_ready));
      if (!open && ld0_ready && ld1_ready && !taken_now && !taken_last_cycle && !taken_two_cycles) open = 1'b1;
      if (ld0_ready != ld1_ready)
        model.report($sformatf("ld0_ready %b and ld1_ready %b differ", ld0_ready, ld1_ready));

      if (!ld0_ready || !ld1_ready) model.busy();
      if (ld_wake) begin
        model.wakes++;
        model.busy();
      end
    end
    taken_two_cycles = taken_last_cycle;
    taken_last_cycle = taken_now;
    en_four_cycles = en_three_cycles;
    en_three_cycles = en_two_cycles;
    en_two_cycles = en_last_cycle;
    en_last_cycle = mbist_en;
  end

endmodule
