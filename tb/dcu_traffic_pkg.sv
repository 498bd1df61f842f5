package dcu_traffic_pkg;
  import dcu_tb_pkg::*;

  class dcu_traffic;

    // LOAD PORTS
    int     load_percent [2];
    int     cross_percent;
    int     wide_percent;          // aligned 16-byte loads
    line_t  load_lines [2][$];     // lines of each port, else the shared lines
    int     retry_delay_max;
    int     miss_delay;            // reissue after a miss when no ld_wake came
    int     progress_limit;        // cycles with ready 1 before a load must have hit

    // STORE PORT
    int     store_percent;
    int     store_full_percent;
    int     store_word_percent;
    int     store_byte_percent;
    line_t  store_lines [$];

    line_t  shared_lines [$];

    // BUS INTERFACE UNIT
    int     fill_req_ready_percent;
    int     fill_beat_percent;
    int     evict_ready_percent;
    int     poison_percent;
    int     fill_latency;          // cycles from a request transfer to its first beat
    bit     beats_in_order;        // beat 0 before beat 1
    logic [1:0] poison_lines [line_t];
    logic [1:0] held_beats [line_t];    // beats the bus interface unit keeps back

    // REGISTER RING
    int     ring_noise_percent;

    function new();
      load_percent[0] = 0;
      load_percent[1] = 0;
      cross_percent = 10;
      wide_percent = 20;
      retry_delay_max = 3;
      miss_delay = 48;
      progress_limit = 4000;
      store_percent = 0;
      store_full_percent = 20;
      store_word_percent = 20;
      store_byte_percent = 15;
      fill_req_ready_percent = 100;
      fill_beat_percent = 100;
      evict_ready_percent = 100;
      poison_percent = 0;
      fill_latency = 1;
      beats_in_order = 1'b0;
      ring_noise_percent = 20;
    endfunction

    function int chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    function line_t pick(ref line_t lines[$]);
      return lines[$urandom_range(lines.size() - 1, 0)];
    endfunction

    function line_t pick_load_line(int port);
      if (load_lines[port].size() > 0) return pick(load_lines[port]);
      return pick(shared_lines);
    endfunction

    function line_t pick_store_line();
      if (store_lines.size() > 0) return pick(store_lines);
      return pick(shared_lines);
    endfunction

    function void pick_load(int port, output logic [31:0] addr, output logic [3:0] size);
      line_t line;
      logic [3:0] offset;
      line = pick_load_line(port);
      if (chance(cross_percent)) begin
        offset = 4'($urandom_range(15, 1));
        size = 4'($urandom_range(15, 16 - int'(offset)));
      end else if (chance(wide_percent)) begin
        offset = 4'h0;
        size = 4'hF;
      end else begin
        offset = 4'($urandom_range(15, 0));
        size = 4'($urandom_range(15 - int'(offset), 0));
      end
      addr = {line, offset};
    endfunction

    function void pick_store(output line_t line, output logic [15:0] enables, output line_data_t data);
      line = pick_store_line();
      data = {$urandom, $urandom, $urandom, $urandom};
      if (chance(store_full_percent)) enables = 16'hFFFF;
      else if (chance(store_word_percent)) enables = chance(50) ? 16'h00FF : 16'hFF00;
      else if (chance(store_byte_percent)) enables = 16'h0001 << $urandom_range(15, 0);
      else enables = 16'($urandom);
    endfunction

    function void add_lines(ref line_t lines[$], input logic [18:0] tag_base, input int tags,
                            input logic [7:0] set_base, input int sets, input int banks);
      for (int tag = 0; tag < tags; tag++) begin
        for (int set = 0; set < sets; set++) begin
          for (int bank = 0; bank < banks; bank++) begin
            lines.push_back(make_line(tag_base + 19'(tag * 3), set_base + 8'(set * 5), bank[0]));
          end
        end
      end
    endfunction

    function void quiet();
      load_percent[0] = 0;
      load_percent[1] = 0;
      store_percent = 0;
    endfunction

  endclass

  dcu_traffic traffic = new();

endpackage
