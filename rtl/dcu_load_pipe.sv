// One load port: request register, pipeline tracking, status, alignment and response flags.
module dcu_load_pipe #(
    parameter int LFB_COUNT = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // PORT
    input  logic                      port_valid,
    input  logic [31:0]               port_addr,
    input  logic [3:0]                port_size,
    input  logic                      port_ready,
    output logic                      rsp_valid,
    output logic [127:0]              rsp_data,
    output logic [1:0]                rsp_status,
    output logic                      rsp_replay,
    output logic                      rsp_error,

    // ARB STAGE
    output logic                      arb_valid,
    output logic [1:0]                arb_needs,
    output logic [1:0][7:0]           arb_index,
    output logic [1:0][27:0]          arb_line,
    input  logic                      arb_grant,
    input  logic [2:0]                store_valid,
    input  logic [2:0][27:0]          store_line,
    input  logic [2:0][15:0]          store_be,

    // ALN STAGE, PER BANK
    input  logic [1:0]                aln_hit,
    input  logic [1:0][LFB_COUNT-1:0] aln_lfb_hit,
    input  logic [1:0]                aln_lfb_any,      // OR of each bank's hits, registered
    input  logic [1:0][1:0]           aln_parity_error,
    input  logic [1:0]                aln_dirty,
    input  logic [1:0]                aln_way,
    input  logic [1:0][27:0]          aln_line,
    input  logic [1:0][127:0]         view_data,
    input  logic [1:0][1:0]           view_correctable,
    input  logic [1:0][1:0]           view_uncorrectable,

    // LINE-FILL BUFFERS
    input  logic [LFB_COUNT-1:0][15:0] lfb_byte_valid,
    input  logic [LFB_COUNT-1:0][15:0] lfb_byte_valid_held,   // as loaded at the next edge, but the beat
    input  logic [LFB_COUNT-1:0][1:0] lfb_beat_half,          // halves the beat makes valid at that edge
    input  logic [LFB_COUNT-1:0][1:0] lfb_poison,
    output logic [1:0]                alloc_request,    // first line, second line
    output logic [1:0]                alloc_bank,       // bank of each line
    input  logic                      alloc_granted,
    output logic [LFB_COUNT-1:0]      lfb_read_hit,

    // REPAIR AND ERROR EVENTS
    output logic                      repair_request,
    output logic [27:0]               repair_line,
    output logic                      repair_way,
    output logic                      event_corrected,
    output logic                      event_uncorrectable,
    output logic [27:0]               event_line
);

    localparam logic [1:0] STATUS_HIT = 2'b00;
    localparam logic [1:0] STATUS_MISS = 2'b01;
    localparam logic [1:0] STATUS_RETRY = 2'b10;

    // Whether a line is the base line plus one, modulo 2^27, without a carry chain. The bits
    // in which the two differ must form a run from bit 0 up, and inside the run the line has
    // a one only at the top of the run. A run over all 27 bits may end in either value,
    // since the carry out of bit 26 is dropped.
    function automatic logic follows_line(input logic [26:0] line, input logic [26:0] base);
        logic [26:0] differ;
        logic [26:0] run_low;
        logic [25:0] run_top;
        differ = line ^ base;
        run_low[0] = differ[0];
        for (int bit_index = 1; bit_index < 27; bit_index++) begin
            run_low[bit_index] = ~differ[bit_index] | differ[bit_index - 1];
        end
        for (int bit_index = 0; bit_index < 26; bit_index++) begin
            run_top[bit_index] = ~differ[bit_index] | (line[bit_index] ^ differ[bit_index + 1]);
        end
        return (&run_low) & (&run_top);
    endfunction

    logic              req_valid;
    logic [1:0]        req_needs;
    logic [31:0]       req_addr;
    logic [3:0]        req_size;
    logic              req_cross;
    logic [7:0]        req_even_index;
    logic              req_index_carry;    // even index wrapped, carry into the tag
    logic [3:0]        req_tag_ones;       // tag groups of four bits all ones
    logic [4:0]        port_end;
    logic [3:0]        port_generate;
    logic [3:1]        port_propagate;
    logic              port_cross;
    logic              port_accept;
    logic [18:0]       even_tag_carry;
    logic [4:0]        req_end;
    logic [15:0]       req_first_mask;
    logic [15:0]       req_second_mask;
    logic [1:0][15:0]  req_bank_mask;
    logic [2:0]        above_equal;        // store's line above the bank bit equals the load's
    logic [2:0]        above_follows;      // and the load's plus one
    logic [2:0][1:0]   line_match;
    logic [2:0][1:0]   byte_match;

    logic              ram_valid;
    logic              ram_granted;
    logic [2:0][1:0]   ram_line_match;
    logic [2:0][1:0]   ram_byte_match;
    logic [4:0]        ram_addr;
    logic [3:0]        ram_size;
    logic              ram_cross;
    logic              sel_valid;
    logic              sel_granted;
    logic              sel_overlap;
    logic [4:0]        sel_addr;
    logic [3:0]        sel_size;
    logic              sel_cross;
    logic [1:0]        sel_wanted;
    logic              aln_valid;
    logic              aln_granted;
    logic              aln_overlap;
    logic [4:0]        aln_addr;
    logic              aln_cross;
    logic [1:0]        aln_wanted;

    logic [4:0]        sel_end;
    logic [15:0]       first_mask;
    logic [15:0]       second_mask;
    logic [1:0][15:0]  bank_mask;
    logic [15:0]       size_mask;
    logic [1:0]        needs;              // banks read, for the status
    logic              status_hit;
    logic [1:0][1:0]   word_used;
    logic [1:0][1:0]   lfb_poison_selected;
    logic [1:0]        line_miss;
    logic [1:0]        line_alloc;
    logic [1:0]        line_short;
    logic [1:0][15:0]  sel_bank_mask;
    logic [1:0][LFB_COUNT-1:0] buffer_short;   // bytes needed that a buffer lacks, registered
    logic              alloc_first_bank;        // copy of aln_addr[4] for the allocation
    logic [LFB_COUNT-1:0] read_hit_early;
    logic [1:0]        status;
    logic [127:0]      aligned;
    logic              data_clock;
    logic [1:0]        used_correctable;
    logic [1:0]        used_uncorrectable;
    logic              lfb_poison_used;
    logic              parity_seen;
    logic              repair_bank;
    logic              error_bank;

    logic              out_correctable;
    logic              out_uncorrectable_clean;
    logic              out_uncorrectable_dirty;
    logic              out_error;
    logic [1:0][27:0]  out_line;
    logic [1:0]        out_way;
    logic              out_repair_bank;
    logic              out_error_bank;

    // REQ STAGE
    // Crossing, the banks needed, the end offset and the even bank's index are settled here to
    // keep ARB shallow. The even index waits only for bit 4, not for the crossing: it is one
    // more than the set for a load that starts on an odd line and does not cross, which never
    // asks for the even bank. The carry into the even line's tag is prepared here in groups
    // of four bits and finished in ARB, since the port leaves no time for a whole add.
    // The crossing is the carry out of the offset and size, formed by lookahead, and the
    // port's handshake is the last term of the banks needed.
    assign port_end = {1'b0, port_addr[3:0]} + {1'b0, port_size};
    assign port_generate = port_addr[3:0] & port_size;
    assign port_propagate = port_addr[3:1] | port_size[3:1];
    assign port_cross = port_generate[3] |
                        (port_propagate[3] & port_generate[2]) |
                        (port_propagate[3] & port_propagate[2] & port_generate[1]) |
                        (port_propagate[3] & port_propagate[2] & port_propagate[1] & port_generate[0]);
    assign port_accept = port_valid & port_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_needs <= 2'b00;
        end else begin
            req_valid <= port_accept;
            req_needs[0] <= (~port_addr[4] | port_cross) & port_accept;
            req_needs[1] <= (port_addr[4] | port_cross) & port_accept;
        end
    end

    always_ff @(posedge clk) begin
        req_addr <= port_addr;
        req_size <= port_size;
        req_cross <= port_cross;
        req_even_index <= port_addr[12:5] + {7'h00, port_addr[4]};
        req_index_carry <= port_addr[4] & (&port_addr[12:5]);
        req_tag_ones[0] <= &port_addr[16:13];
        req_tag_ones[1] <= &port_addr[20:17];
        req_tag_ones[2] <= &port_addr[24:21];
        req_tag_ones[3] <= &port_addr[28:25];
        req_end <= port_end;
    end

    // ARB STAGE
    // The even line is the index with its carry into the tag. The odd line never needs an
    // adder, it is the address's line with bit 4 set.
    always_comb begin
        for (int bit_index = 0; bit_index < 19; bit_index++) begin
            even_tag_carry[bit_index] = req_index_carry;
            for (int group = 0; group < bit_index / 4; group++) begin
                even_tag_carry[bit_index] &= req_tag_ones[group];
            end
            for (int lower = bit_index - bit_index % 4; lower < bit_index; lower++) begin
                even_tag_carry[bit_index] &= req_addr[13 + lower];
            end
        end
    end

    assign arb_valid = req_valid;
    assign arb_needs = req_needs;
    assign arb_index[0] = req_even_index;
    assign arb_index[1] = req_addr[12:5];
    assign arb_line[0] = {req_addr[31:13] ^ even_tag_carry, req_even_index, 1'b0};
    assign arb_line[1] = {req_addr[31:5], 1'b1};

    // OLDER STORE OVERLAP
    // A store accepted before this load that shares a byte with it and cannot reach the
    // pending store write by ALN. The line and byte terms of each store are registered
    // separately and combined in RAM. Both come from the same cycle, so a store that moves
    // on at this edge is still judged by one state.
    // The even bank's line is the load's line, or its next line for a start on an odd line,
    // and the compare with the next line is made without the carry, which stays off this path.
    always_comb begin
        for (int index = 0; index < 16; index++) begin
            req_first_mask[index] = (index >= int'(req_addr[3:0])) & (req_end[4] | (index <= int'(req_end[3:0])));
            req_second_mask[index] = req_end[4] & (index <= int'(req_end[3:0]));
        end
    end

    assign req_bank_mask[0] = req_addr[4] ? req_second_mask : req_first_mask;
    assign req_bank_mask[1] = req_addr[4] ? req_first_mask : req_second_mask;

    always_comb begin
        for (int index = 0; index < 3; index++) begin
            above_equal[index] = store_line[index][27:1] == req_addr[31:5];
            above_follows[index] = follows_line(store_line[index][27:1], req_addr[31:5]);
            line_match[index][0] = ~store_line[index][0] & (req_addr[4] ? above_follows[index] : above_equal[index]);
            line_match[index][1] = store_line[index][0] & above_equal[index];
            for (int bank = 0; bank < 2; bank++) begin
                byte_match[index][bank] = store_valid[index] & arb_needs[bank] & (|(store_be[index] & req_bank_mask[bank]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_valid <= 1'b0;
            sel_valid <= 1'b0;
            aln_valid <= 1'b0;
            aln_wanted <= 2'b00;
        end else begin
            ram_valid <= req_valid;
            sel_valid <= ram_valid;
            aln_valid <= sel_valid;
            aln_wanted <= sel_wanted;
        end
    end

    always_ff @(posedge clk) begin
        ram_granted <= arb_grant;
        ram_line_match <= line_match;
        ram_byte_match <= byte_match;
        ram_addr <= req_addr[4:0];
        ram_size <= req_size;
        ram_cross <= req_cross;
        sel_granted <= ram_granted;
        sel_overlap <= |(ram_line_match & ram_byte_match);
        sel_addr <= ram_addr;
        sel_size <= ram_size;
        sel_cross <= ram_cross;
        aln_granted <= sel_granted;
        aln_overlap <= sel_overlap;
        aln_addr <= sel_addr;
        aln_cross <= sel_cross;
    end

    // BYTES NEEDED PER BANK
    // Worked out in SEL and registered, to keep ALN to the status and the aligner. The banks
    // of a granted load are registered for the allocation request.
    assign sel_end = {1'b0, sel_addr[3:0]} + {1'b0, sel_size};
    assign sel_wanted[0] = sel_valid & sel_granted & (~sel_addr[4] | sel_cross);
    assign sel_wanted[1] = sel_valid & sel_granted & (sel_addr[4] | sel_cross);

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            first_mask[index] = (index >= int'(sel_addr[3:0])) & (sel_end[4] | (index <= int'(sel_end[3:0])));
            second_mask[index] = sel_end[4] & (index <= int'(sel_end[3:0]));
        end
    end

    assign sel_bank_mask[0] = sel_addr[4] ? second_mask : first_mask;
    assign sel_bank_mask[1] = sel_addr[4] ? first_mask : second_mask;

    // Each buffer's shortfall against the bytes needed is registered here from the byte valids
    // that the buffers load at this edge, so that the status at ALN reads no byte valid. A buffer
    // that a load hits at ALN was live at its RAM and is not freed while referenced, so its byte
    // valids at ALN are the ones registered now. Such a buffer is valid now, and a fill beat
    // makes its whole half valid, so the beat comes in last, per half, from the south band.
    always_ff @(posedge clk) begin
        bank_mask <= sel_bank_mask;
        for (int index = 0; index < 16; index++) begin
            size_mask[index] <= (index <= int'(sel_size));
        end
        for (int bank = 0; bank < 2; bank++) begin
            for (int index = 0; index < LFB_COUNT; index++) begin
                buffer_short[bank][index] <= (|(sel_bank_mask[bank][7:0] & ~lfb_byte_valid_held[index][7:0]) & ~lfb_beat_half[index][0]) |
                                             (|(sel_bank_mask[bank][15:8] & ~lfb_byte_valid_held[index][15:8]) & ~lfb_beat_half[index][1]);
            end
        end
    end

    // ALN STAGE: LINES USED
    // The banks read are registered apart from aln_addr, whose bank bit drives the aligner's
    // rotation and is placed by it.
    always_ff @(posedge clk) begin
        needs[0] <= ~sel_addr[4] | sel_cross;
        needs[1] <= sel_addr[4] | sel_cross;
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            word_used[bank][0] = needs[bank] & (|bank_mask[bank][7:0]);
            word_used[bank][1] = needs[bank] & (|bank_mask[bank][15:8]);
            lfb_poison_selected[bank] = 2'b00;
            for (int index = 0; index < LFB_COUNT; index++) begin
                lfb_poison_selected[bank] |= aln_lfb_hit[bank][index] ? lfb_poison[index] : 2'b00;
            end
            line_miss[bank] = needs[bank] & ~aln_hit[bank] & ~aln_lfb_any[bank];
            line_alloc[bank] = aln_wanted[bank] & ~aln_hit[bank] & ~aln_lfb_any[bank];
        end
    end

    // The hit picks a buffer's shortfall. A line hits at most one buffer.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            line_short[bank] = needs[bank] & ~aln_hit[bank] &
                               (aln_lfb_any[bank] ? (|(aln_lfb_hit[bank] & buffer_short[bank])) : (|bank_mask[bank]));
        end
    end

    // ALN STAGE: STATUS AND ALLOCATION
    // Every missed line is allocated in the same cycle, in address order, or none is. The
    // first line's bank comes from a flop of its own, since the aligner's copy drives the
    // 128-bit rotation and sits by it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_first_bank <= 1'b0;
        end else begin
            alloc_first_bank <= sel_addr[4];
        end
    end

    assign alloc_request[0] = line_alloc[alloc_first_bank];
    assign alloc_request[1] = line_alloc[~alloc_first_bank];
    assign alloc_bank[0] = alloc_first_bank;
    assign alloc_bank[1] = ~alloc_first_bank;

    always_comb begin
        if (~aln_granted) begin
            status = STATUS_RETRY;
        end else if (|line_miss) begin
            status = alloc_granted ? STATUS_MISS : STATUS_RETRY;
        end else if (aln_overlap) begin
            status = STATUS_RETRY;
        end else if (|line_short) begin
            status = STATUS_RETRY;
        end else begin
            status = STATUS_HIT;
        end
    end

    // Hit does not wait for the allocation result. The buffers' shortfall is the last term of
    // the read hit that releases a kept buffer.
    assign status_hit = aln_granted & ~(|line_miss) & ~aln_overlap & ~(|line_short);

    always_comb begin
        read_hit_early = '0;
        for (int bank = 0; bank < 2; bank++) begin
            read_hit_early |= needs[bank] ? aln_lfb_hit[bank] : '0;
        end
        read_hit_early &= {LFB_COUNT{aln_valid & aln_granted & ~(|line_miss) & ~aln_overlap}};
    end

    assign lfb_read_hit = read_hit_early & {LFB_COUNT{~(|line_short)}};

    dcu_aligner u_aligner (
        .bank_view  (view_data),
        .first_bank (aln_addr[4]),
        .offset     (aln_addr[3:0]),
        .size_mask  (size_mask),
        .data       (aligned)
    );

    // ALN STAGE: ERRORS IN THE WORDS USED
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            used_correctable[bank] = |(view_correctable[bank] & word_used[bank]);
            used_uncorrectable[bank] = |(view_uncorrectable[bank] & word_used[bank]);
        end
    end

    assign lfb_poison_used = |(lfb_poison_selected[0] & word_used[0]) | |(lfb_poison_selected[1] & word_used[1]);
    assign parity_seen = aln_granted & ((needs[0] & (|aln_parity_error[0])) | (needs[1] & (|aln_parity_error[1])));
    assign repair_bank = ~(used_correctable[0] | (used_uncorrectable[0] & ~aln_dirty[0]));
    assign error_bank = ~used_uncorrectable[0];

    // OUT STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_status <= STATUS_HIT;
            out_correctable <= 1'b0;
            out_uncorrectable_clean <= 1'b0;
            out_uncorrectable_dirty <= 1'b0;
            out_error <= 1'b0;
        end else begin
            rsp_valid <= aln_valid;
            rsp_status <= aln_valid ? status : STATUS_HIT;
            out_correctable <= aln_valid & status_hit & (|used_correctable);
            out_uncorrectable_clean <= aln_valid & status_hit & (|(used_uncorrectable & ~aln_dirty));
            out_uncorrectable_dirty <= aln_valid & status_hit & (|(used_uncorrectable & aln_dirty));
            out_error <= aln_valid & ((status_hit & lfb_poison_used) | parity_seen);
        end
    end

    // The data register also loads the zero that follows each response
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (aln_valid | rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
            rsp_data <= 128'h0;
        end else begin
            rsp_data <= (aln_valid & status_hit) ? aligned : 128'h0;
        end
    end

    // Registered copies follow what they stand for
    needs_copy: assert property (@(posedge clk) !rst_n | (needs == {aln_addr[4] | aln_cross, ~aln_addr[4] | aln_cross}));
    alloc_bank_copy: assert property (@(posedge clk) !rst_n | ~aln_valid | (alloc_first_bank == aln_addr[4]));
    for (genvar bank = 0; bank < 2; bank++) begin : g_check
        lfb_any_copy: assert property (@(posedge clk) !rst_n | (aln_lfb_any[bank] == (|aln_lfb_hit[bank])));
        lfb_hit_onehot: assert property (@(posedge clk) !rst_n | ((aln_lfb_hit[bank] & (aln_lfb_hit[bank] - 1'b1)) == '0));
        for (genvar index = 0; index < LFB_COUNT; index++) begin : g_buffer
            short_registered: assert property (@(posedge clk) !rst_n | ~aln_lfb_hit[bank][index] |
                                               (buffer_short[bank][index] == (|(bank_mask[bank] & ~lfb_byte_valid[index]))));
        end
    end

    // Both lines and the bank choices are registered, and the line is picked after the
    // register, so the ECC result drives two flops and not the line's selects.
    always_ff @(posedge clk) begin
        out_line <= aln_line;
        out_way <= aln_way;
        out_repair_bank <= repair_bank;
        out_error_bank <= error_bank;
    end

    // RESPONSE FLAGS, ONE CYCLE AFTER THE RESPONSE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_replay <= 1'b0;
            rsp_error <= 1'b0;
        end else begin
            rsp_replay <= out_correctable | out_uncorrectable_clean;
            rsp_error <= out_uncorrectable_dirty | out_error;
        end
    end

    assign repair_request = out_correctable | out_uncorrectable_clean;
    assign repair_line = out_line[out_repair_bank];
    assign repair_way = out_way[out_repair_bank];
    assign event_corrected = out_correctable;
    assign event_uncorrectable = out_uncorrectable_clean | out_uncorrectable_dirty;
    assign event_line = out_line[out_error_bank];

endmodule
