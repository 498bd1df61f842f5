package dcu_tb_pkg;

  // ADDRESS FIELDS
  typedef logic [27:0]  line_t;            // addr[31:4]
  typedef logic [8:0]   set_key_t;         // {set, bank}, addr[12:4]
  typedef logic [28:0]  word_key_t;        // {line, word}
  typedef logic [127:0] line_data_t;

  function automatic logic bank_of(line_t line);
    return line[0];
  endfunction

  function automatic logic [7:0] set_of(line_t line);
    return line[8:1];
  endfunction

  function automatic logic [18:0] tag_of(line_t line);
    return line[27:9];
  endfunction

  function automatic set_key_t set_key(line_t line);
    return line[8:0];
  endfunction

  function automatic line_t make_line(logic [18:0] tag, logic [7:0] set, logic bank);
    return {tag, set, bank};
  endfunction

  function automatic word_key_t word_key(line_t line, logic word);
    return {line, word};
  endfunction

  // PORT CODES
  localparam logic [1:0] STATUS_HIT   = 2'b00;
  localparam logic [1:0] STATUS_MISS  = 2'b01;
  localparam logic [1:0] STATUS_RETRY = 2'b10;

  localparam int LOAD_LATENCY        = 5;
  localparam int TAG_INIT_CYCLES     = 256;
  localparam int PORTS_OPEN_CYCLES   = 270;
  localparam int FILL_READY_EDGE     = 3;       // clk edges after the release of rst_n
  localparam int MBIST_READ_LATENCY  = 4;
  localparam int WALK_MIN_CYCLES     = 1024 * 5;  // from a memory-test request to mbist_ready
  localparam int IGNORED_PULSE_CYCLES = 200;     // open ports watched after a 1 at the ignored edge
  localparam int RESET_CLK_CYCLES    = 4;
  localparam int RESET_RING_CYCLES   = 4;
  localparam int KEPT_RELEASE_CYCLES = 64;
  localparam int LFB_COUNT_MAX       = 3;
  localparam int POISON_BYPASS_CYCLES = 10;
  localparam int STORE_QUIET_CYCLES  = 15;      // no store in the load's cycle or this many before
  localparam int SATURATION_CYCLES   = 36000;   // two uncorrectable loads a cycle pass 16'hFFFF in this time

  // Nothing in the interface bounds the release walk, so retries are accepted this long after a release command.
  localparam int RELEASE_WALK_CYCLES = 8192;

  // STORE AGAINST LOAD, BY DISTANCE IN CYCLES
  localparam int MEET_DISTANCES = 10;

  typedef enum {MEET_HIT_OLD, MEET_RETRY, MEET_HIT_NEW} meet_t;

  function automatic meet_t meet_overlap(int distance);
    if (distance <= 0) return MEET_HIT_OLD;
    if (distance <= 2) return MEET_RETRY;
    if (distance <= 5) return MEET_HIT_NEW;
    if (distance == 6) return MEET_RETRY;
    return MEET_HIT_NEW;
  endfunction

  // Same bank, no shared byte: only the cycles in which the store lookup or the pending store write holds the bank.
  function automatic bit meet_bank_lost(int distance);
    return distance == 1 || distance == 6;
  endfunction

  // REGISTER RING TIMING
  localparam int SETTINGS_RING_CYCLES = 6;      // a settings word applies in clk within these
  localparam int SETTINGS_CLK_CYCLES  = 3;      // and these
  localparam int SNAPSHOT_RING_CYCLES = 11;     // a log read includes every event this long before it
  localparam int RING_LOST_EDGES      = 2;      // edges after the release of ring_rst_n that drop messages
  localparam int LOG_ZERO_LAST_EDGE   = 6;      // log reads up to this edge after the release return 0
  localparam int RESET_SETTINGS_CYCLES = 66;    // after rst_n, clk holds the ring's word by this edge
  localparam real RESET_LOGS_NS       = 620.0;  // after rst_n, log reads return 0 from this long after the first edge
  localparam real COMMAND_REPEAT_NS   = 600.0;  // a command sampled this close before rst_n may act again after it

  // REGISTER RING
  localparam logic [1:0] KIND_READ     = 2'b01;
  localparam logic [1:0] KIND_WRITE    = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam logic [5:0] RING_NODE     = 6'h05;

  localparam logic [7:0] REG_CONTROL       = 8'h00;
  localparam logic [7:0] REG_WAY_LOCK      = 8'h01;
  localparam logic [7:0] REG_CORRECTED     = 8'h02;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] REG_PARITY        = 8'h04;
  localparam logic [7:0] REG_FIRST_LOW     = 8'h05;
  localparam logic [7:0] REG_FIRST_HIGH    = 8'h06;
  localparam logic [7:0] REG_COMMAND       = 8'h07;

  localparam logic [15:0] CONTROL_DEFAULT = 16'h0007;
  localparam logic [15:0] CONTROL_ALLOC   = 16'h0001;
  localparam logic [15:0] CONTROL_ECC     = 16'h0002;
  localparam logic [15:0] CONTROL_PARITY  = 16'h0004;
  localparam logic [15:0] CONTROL_RETAIN  = 16'h0008;
  localparam logic [15:0] COMMAND_CLEAR   = 16'h0001;
  localparam logic [15:0] COMMAND_RELEASE = 16'h0002;

  function automatic logic [31:0] ring_message(logic [1:0] kind, logic [5:0] node, logic [7:0] register,
                                               logic [15:0] data);
    return {kind, node, register, data};
  endfunction

  // MEMORY-TEST MACRO NUMBERS
  localparam int MACRO_TAG       = 4;
  localparam int MACRO_ECC_WAY0  = 5;                 // way 1 follows at 6

  function automatic int macro_number(logic bank, int kind);
    return 7 * int'(bank) + kind;
  endfunction

  function automatic int data_macro(logic bank, logic way, logic word);
    return macro_number(bank, 2 * int'(way) + int'(word));
  endfunction

  function automatic int macro_width(int macro);
    int kind;
    if (macro > 13) return 0;
    kind = macro % 7;
    if (kind < 4) return 64;
    if (kind == 4) return 48;
    return 16;
  endfunction

  function automatic logic [63:0] width_mask(int width);
    if (width >= 64) return '1;
    return (64'h1 << width) - 64'h1;
  endfunction

  // SEC-DED CODE
  // Columns are the weight-3 bytes in increasing order, then the first eight weight-5 bytes.
  function automatic logic [7:0] ecc_column(int bit_index);
    int found3;
    int found5;
    found3 = 0;
    found5 = 0;
    for (int value = 1; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found3 == bit_index) return 8'(value);
        found3++;
      end
    end
    for (int value = 1; value < 256; value++) begin
      if ($countones(value) == 5) begin
        if (56 + found5 == bit_index) return 8'(value);
        found5++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] ecc_check_bits(logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check ^= ecc_column(i);
    end
    return check;
  endfunction

  localparam logic [7:0] POISON_SYNDROME = 8'h03;

  // TAG ENTRY
  function automatic logic [23:0] tag_entry(logic [18:0] tag, logic valid, logic dirty);
    logic [20:0] body;
    body = {dirty, valid, tag};
    return {^body[20:14], ^body[13:7], ^body[6:0], body};
  endfunction

  function automatic logic tag_entry_parity_ok(logic [23:0] entry);
    return (^{entry[21], entry[6:0]} == 1'b0) && (^{entry[22], entry[13:7]} == 1'b0)
        && (^{entry[23], entry[20:14]} == 1'b0);
  endfunction

  // BACKING MEMORY CONTENT
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t initial_line(line_t line, int unsigned seed);
    return {mix64({seed, 3'd0, line, 1'b1}), mix64({seed, 3'd0, line, 1'b0})};
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_data, logic [15:0] enables, line_data_t new_data);
    line_data_t result;
    result = old_data;
    for (int i = 0; i < 16; i++) begin
      if (enables[i]) result[8*i +: 8] = new_data[8*i +: 8];
    end
    return result;
  endfunction

  // LOAD RECORD
  typedef struct {
    longint      accept_cycle;
    logic [31:0] addr;
    logic [3:0]  size;
    logic        crossing;
    line_t       line0;
    line_t       line1;
    logic [1:0]  banks;            // banks the load needs
    logic [1:0]  words0;           // words used in line0
    logic [1:0]  words1;           // words used in line1
    logic [127:0] data;
    logic        must_retry;       // load 0 asked for one of its banks in the same cycle
    logic        resident;         // every line was found at acceptance
    int unsigned epoch0;
    int unsigned epoch1;
    logic        poison_required;
    logic        error_allowed;
    logic        replay_allowed;
    logic        parity_allowed;
    int          tag;              // directed load number, or -1
  } load_record_t;

  typedef struct {
    logic [1:0]   status;
    logic         replay;
    logic         error;
    logic [127:0] data;
    longint       cycle;
    longint       accept_cycle;
  } load_result_t;

endpackage
