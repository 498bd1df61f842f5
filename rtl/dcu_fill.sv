// Line-fill buffers with allocation, store merge, fill request and fill beat ports.
module dcu_fill #(
    parameter int LFB_COUNT = 2
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          alloc_enable,
    input  logic                          drain,

    // FILL REQUEST PORT
    output logic                          fill_req_valid,
    input  logic                          fill_req_ready,
    output logic [27:0]                   fill_req_addr,
    output logic [1:0]                    fill_req_id,

    // FILL BEAT PORT
    input  logic                          fill_valid,
    output logic                          fill_ready,
    input  logic [1:0]                    fill_id,
    input  logic                          fill_beat,
    input  logic                          fill_poison,
    input  logic [63:0]                   fill_data,

    // BUFFER STATE FOR LOOKUPS
    output logic [LFB_COUNT-1:0]          lfb_live,
    output logic [LFB_COUNT-1:0][27:0]    lfb_line,
    output logic [LFB_COUNT-1:0][127:0]   lfb_data,
    output logic [LFB_COUNT-1:0][15:0]    lfb_byte_valid,
    output logic [LFB_COUNT-1:0][15:0]    lfb_byte_valid_held,   // valid buffer's next byte valids without the beat
    output logic [LFB_COUNT-1:0][1:0]     lfb_beat_half,         // halves that the beat makes valid
    output logic [LFB_COUNT-1:0][1:0]     lfb_poison,
    input  logic [LFB_COUNT-1:0]          lfb_referenced,
    output logic                          lfb_busy,

    // STORE RESERVATION AND MERGE
    input  logic                          reserve_request,
    output logic                          reserve_valid_held,   // for the next cycle, if no lookup is granted now
    output logic [LFB_COUNT-1:0]          reserve_onehot,
    input  logic                          store_grant,
    input  logic                          store_miss,
    input  logic                          store_miss_next,      // store at ALN that will miss
    input  logic                          store_hit,
    input  logic [27:0]                   store_line,
    input  logic [27:0]                   store_line_next,      // store at ALN
    input  logic [15:0]                   store_be,
    input  logic [127:0]                  store_data,
    input  logic [LFB_COUNT-1:0]          store_reserved,
    input  logic                          store_in_flight,      // any store from RAM to MRG

    // LOAD ALLOCATION AND RELEASE
    input  logic [1:0][1:0]               load_alloc_request,   // [load][first, second line]
    input  logic [1:0][1:0]               load_alloc_bank,
    input  logic [1:0][27:0]              bank_line,            // line at ALN in each bank
    input  logic [1:0][27:0]              bank_line_next,       // line at SEL in each bank
    output logic [1:0]                    load_alloc_granted,
    input  logic [LFB_COUNT-1:0]          load_read_hit,

    // FILL PATH
    output logic [LFB_COUNT-1:0]          lfb_fill_ready,
    output logic [LFB_COUNT-1:0]          lfb_no_alloc,
    output logic [LFB_COUNT-1:0]          lfb_stored,
    output logic [LFB_COUNT-1:0]          lfb_writeback,
    input  logic [LFB_COUNT-1:0]          engine_take,
    input  logic [LFB_COUNT-1:0]          engine_written,
    input  logic [LFB_COUNT-1:0]          engine_keep,
    input  logic [LFB_COUNT-1:0]          engine_writeback_done,
    input  logic [1:0]                    victim_valid,
    input  logic [1:0][27:0]              victim_line,
    output logic                          ld_wake
);

    localparam logic [6:0] KEEP_AGE = 7'd64;

    logic [LFB_COUNT-1:0]        valid;
    logic [LFB_COUNT-1:0]        reserved;
    logic                        reserve_valid;
    logic [LFB_COUNT-1:0]        req_sent;
    logic [LFB_COUNT-1:0]        req_done;
    logic [LFB_COUNT-1:0]        no_alloc;
    logic [LFB_COUNT-1:0]        handled;
    logic [LFB_COUNT-1:0]        retired;
    logic [LFB_COUNT-1:0]        kept;
    logic [LFB_COUNT-1:0]        released;
    logic [LFB_COUNT-1:0]        writeback;
    logic [LFB_COUNT-1:0]        writeback_set;    // write-back due after this cycle's merge and keep
    logic [LFB_COUNT-1:0][1:0]   beat_done;
    logic [LFB_COUNT-1:0][1:0]   beat_poison;
    logic [LFB_COUNT-1:0][15:0]  stored_bytes;
    logic [LFB_COUNT-1:0][6:0]   age;
    logic [LFB_COUNT-1:0]        data_clock;
    logic [LFB_COUNT-1:0]        data_open;
    logic [LFB_COUNT-1:0]        lfb_full;

    logic                        beat_valid;
    logic [1:0]                  beat_id;
    logic                        beat_half;
    logic                        beat_poison_in;
    logic [63:0]                 beat_data;
    logic [LFB_COUNT-1:0]        beat_write;

    logic [LFB_COUNT-1:0]        free;
    logic [LFB_COUNT-1:0]        reserve_pick;
    logic [LFB_COUNT-1:0]        reserve_lowest;
    logic [LFB_COUNT-1:0]        store_match;
    logic [LFB_COUNT-1:0]        store_target;
    logic [LFB_COUNT-1:0]        store_allocate;
    logic [LFB_COUNT-1:0]        free_for_loads;
    logic                        any_request;
    logic [1:0][1:0]             bank_request;     // [load][bank]
    logic [1:0]                  first_request_bank;
    logic [1:0]                  bank_conflict;
    logic [1:0]                  load_conflict;
    logic [1:0][1:0]             load_need;
    logic                        load0_ok;
    logic                        load1_ok;
    logic [LFB_COUNT-1:0]        candidate_bank;
    logic [LFB_COUNT-1:0]        load_allocate;
    logic [LFB_COUNT-1:0][27:0]  candidate_line;

    // Load allocation worked out for both values of the reservation request   [reserving]
    logic [1:0][LFB_COUNT-1:0]   free_choice;
    logic [1:0][1:0]             free_count;
    logic [1:0]                  load0_ok_choice;
    logic [1:0]                  load1_ok_choice;
    logic [1:0][1:0]             granted_count;
    logic [1:0]                  first_granted_bank;
    logic [1:0][LFB_COUNT-1:0]   first_free;
    logic [1:0][LFB_COUNT-1:0]   second_free;
    logic [1:0][1:0]             first_free_index;
    logic [1:0][1:0]             second_free_index;
    logic [1:0][LFB_COUNT-1:0]   candidate_bank_choice;
    logic [1:0][LFB_COUNT-1:0]   load_allocate_choice;
    logic [1:0]                  buffer_wanted_choice;
    logic [1:0][LFB_COUNT-1:0][1:0] line_bank_equal_choice;
    logic [LFB_COUNT-1:0]        allocate;
    logic [LFB_COUNT-1:0]        leave_early;
    logic [LFB_COUNT-1:0]        leave_on_hit;
    logic [LFB_COUNT-1:0]        leave_on_want;
    logic                        buffer_wanted;
    logic [LFB_COUNT-1:0]        old_kept;
    logic [LFB_COUNT-1:0]        release_kept;
    logic [LFB_COUNT-1:0]        release_now;
    logic [LFB_COUNT-1:0]        leave;
    logic [LFB_COUNT-1:0]        freed;

    logic [LFB_COUNT-1:0]        line_store_equal;
    logic [LFB_COUNT-1:0][1:0]   line_bank_equal;
    logic [1:0]                  store_bank_conflict;
    logic [LFB_COUNT-1:0]        own_store_equal;
    logic                        store_store_equal;
    logic [1:0]                  bank_store_equal;
    logic [LFB_COUNT-1:0]        store_source;     // allocated by the store at the last edge
    logic [LFB_COUNT-1:0][1:0]   load_source;      // allocated by a load of each bank
    logic [1:0]                  store_bank_equal_next;
    logic [1:0][1:0]             bank_bank_equal_next;   // [source bank][compared bank]
    logic [LFB_COUNT-1:0][1:0]   line_bank_equal_next;

    logic [LFB_COUNT-1:0][1:0]   order;
    logic [1:0]                  order_count;
    logic [LFB_COUNT-1:0][1:0]   order_next;
    logic [1:0]                  order_count_next;
    logic [1:0][1:0][LFB_COUNT-1:0][1:0] order_choice;  // [head request leaves][reserving]
    logic [1:0][1:0][1:0]        order_count_choice;
    logic [1:0]                  head_id;
    logic                        head_blocked;
    logic                        request_waiting;
    logic                        request_load;
    logic [27:0]                 head_line;
    logic [1:0]                  request_taken;          // [port ready]
    logic [1:0]                  request_valid_choice;
    logic [1:0][27:0]            request_addr_choice;
    logic [1:0][1:0]             request_id_choice;

    // FILL BEAT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_ready <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            fill_ready <= 1'b1;
            beat_valid <= fill_valid & fill_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_valid & fill_ready) begin
            beat_id <= fill_id;
            beat_half <= fill_beat;
            beat_poison_in <= fill_poison;
            beat_data <= fill_data;
        end
    end

    // Beats for a buffer that is not waiting for them are dropped
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            beat_write[index] = beat_valid & (beat_id == index[1:0]) & valid[index] & req_sent[index];
        end
    end

    // STORE RESERVATION
    // A reservation is taken from registered state only, ahead of this cycle's load allocations.
    // The request is the store queue's head valid, registered by the store port, so the load
    // allocation is worked out both with and without it and the request picks at the end.
    assign free = ~valid & ~reserved;

    always_comb begin
        reserve_lowest = '0;
        for (int index = LFB_COUNT - 1; index >= 0; index--) begin
            if (free[index]) begin
                reserve_lowest = '0;
                reserve_lowest[index] = 1'b1;
            end
        end
    end

    assign reserve_pick = (reserve_request & ~reserve_valid) ? reserve_lowest : '0;

    assign reserve_valid_held = (|reserve_pick) | (reserve_valid & reserve_request);

    // A lookup is granted only on a reservation, so a grant ends it and no new one is picked
    granted_reserved: assert property (@(posedge clk) !rst_n | ~store_grant | reserve_valid);

    // STORE MERGE AND ALLOCATION
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            store_match[index] = valid[index] & ~retired[index] & line_store_equal[index];
        end
    end

    assign store_allocate = (store_miss & ~(|store_match)) ? store_reserved : '0;
    assign store_target = store_miss ? ((|store_match) ? store_match : store_reserved) : '0;

    // LOAD ALLOCATION
    // Each line compares again with every buffer, including those written at the last edge
    // and the store allocating now. A load gets all of its lines or none. Arbitration grants
    // each bank once, so at most one load line per bank is here, and the grants are worked
    // out per bank without the order of the lines.
    assign free_choice[0] = free;
    assign free_choice[1] = reserve_valid ? free : (free & ~reserve_lowest);
    assign free_for_loads = reserve_request ? free_choice[1] : free_choice[0];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_conflict[bank] = store_bank_conflict[bank];
            for (int index = 0; index < LFB_COUNT; index++) begin
                bank_conflict[bank] |= valid[index] & ~retired[index] & line_bank_equal[index][bank];
            end
        end
        for (int load = 0; load < 2; load++) begin
            for (int bank = 0; bank < 2; bank++) begin
                bank_request[load][bank] = (load_alloc_request[load][0] & (load_alloc_bank[load][0] == bank[0])) |
                                           (load_alloc_request[load][1] & (load_alloc_bank[load][1] == bank[0]));
            end
            load_conflict[load] = |(bank_request[load] & bank_conflict);
            load_need[load] = {1'b0, load_alloc_request[load][0]} + {1'b0, load_alloc_request[load][1]};
            first_request_bank[load] = load_alloc_request[load][0] ? load_alloc_bank[load][0] : load_alloc_bank[load][1];
        end
        for (int reserving = 0; reserving < 2; reserving++) begin
            free_count[reserving] = 2'd0;
            for (int index = 0; index < LFB_COUNT; index++) begin
                free_count[reserving] += {1'b0, free_choice[reserving][index]};
            end
            load0_ok_choice[reserving] = (load_need[0] != 2'd0) & ~load_conflict[0] &
                                         (free_count[reserving] >= load_need[0]);
            load1_ok_choice[reserving] = (load_need[1] != 2'd0) & ~load_conflict[1] &
                                         ((free_count[reserving] - (load0_ok_choice[reserving] ? load_need[0] : 2'd0)) >= load_need[1]);
        end
    end

    assign any_request = |load_alloc_request;
    assign load0_ok = reserve_request ? load0_ok_choice[1] : load0_ok_choice[0];
    assign load1_ok = reserve_request ? load1_ok_choice[1] : load1_ok_choice[0];

    // BUFFER CHOICE
    // The lowest free buffer takes the first granted line in allocation order (load 0 before
    // load 1, a crossing load's lines in address order) and the next free buffer the second,
    // which is always in the other bank. Both buffers come from flops, so a buffer's line
    // select is one bit, and an invalid buffer loads the line it would take whether or not
    // the grant comes.
    always_comb begin
        for (int reserving = 0; reserving < 2; reserving++) begin
            first_free[reserving] = '0;
            second_free[reserving] = '0;
            first_free_index[reserving] = 2'd0;
            second_free_index[reserving] = 2'd0;
            for (int index = LFB_COUNT - 1; index >= 0; index--) begin
                if (free_choice[reserving][index]) begin
                    second_free[reserving] = first_free[reserving];
                    second_free_index[reserving] = first_free_index[reserving];
                    first_free[reserving] = '0;
                    first_free[reserving][index] = 1'b1;
                    first_free_index[reserving] = index[1:0];
                end
            end

            granted_count[reserving] = (load0_ok_choice[reserving] ? load_need[0] : 2'd0) +
                                       (load1_ok_choice[reserving] ? load_need[1] : 2'd0);
            first_granted_bank[reserving] = load0_ok_choice[reserving] ? first_request_bank[0] : first_request_bank[1];

            for (int index = 0; index < LFB_COUNT; index++) begin
                candidate_bank_choice[reserving][index] = first_free[reserving][index] ? first_granted_bank[reserving] :
                                                                                         ~first_granted_bank[reserving];
                load_allocate_choice[reserving][index] = (first_free[reserving][index] & (granted_count[reserving] != 2'd0)) |
                                                         (second_free[reserving][index] & (granted_count[reserving] == 2'd2));
            end
        end
    end

    assign candidate_bank = reserve_request ? candidate_bank_choice[1] : candidate_bank_choice[0];
    assign load_allocate = reserve_request ? load_allocate_choice[1] : load_allocate_choice[0];

    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            candidate_line[index] = reserve_request ? bank_line[candidate_bank_choice[1][index]] :
                                                      bank_line[candidate_bank_choice[0][index]];
        end
    end

    assign load_alloc_granted[0] = load0_ok;
    assign load_alloc_granted[1] = load1_ok;
    assign allocate = store_allocate | load_allocate;

    // LINE COMPARES A CYCLE AHEAD
    // The store and buffer line compares sit at the start of the allocation and release
    // logic, so they are made against the lines of the next cycle and registered. A buffer
    // allocated now takes the compare of its new line's source instead of its own. The
    // allocation settles late, so every source is compared first and the allocation only
    // picks one. For the store compare the pick is made after the flops, which the store
    // path has the depth for and the load path has not. A buffer that is not valid takes the
    // compare of the line it would be given, since it is only read once the buffer is valid.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            store_bank_equal_next[bank] = store_line == bank_line_next[bank];
            for (int source = 0; source < 2; source++) begin
                bank_bank_equal_next[source][bank] = bank_line[source] == bank_line_next[bank];
            end
        end
        for (int reserving = 0; reserving < 2; reserving++) begin
            for (int index = 0; index < LFB_COUNT; index++) begin
                for (int bank = 0; bank < 2; bank++) begin
                    if (valid[index]) begin
                        line_bank_equal_choice[reserving][index][bank] = (lfb_line[index] == bank_line_next[bank]);
                    end else if (store_allocate[index]) begin
                        line_bank_equal_choice[reserving][index][bank] = store_bank_equal_next[bank];
                    end else begin
                        line_bank_equal_choice[reserving][index][bank] =
                            bank_bank_equal_next[candidate_bank_choice[reserving][index]][bank];
                    end
                end
            end
        end
    end

    assign line_bank_equal_next = reserve_request ? line_bank_equal_choice[1] : line_bank_equal_choice[0];

    always_ff @(posedge clk) begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            own_store_equal[index] <= lfb_line[index] == store_line_next;
            store_source[index] <= store_allocate[index];
            for (int bank = 0; bank < 2; bank++) begin
                load_source[index][bank] <= ~valid[index] & ~store_allocate[index] & (candidate_bank[index] == bank[0]);
            end
        end
        store_store_equal <= store_line == store_line_next;
        for (int bank = 0; bank < 2; bank++) begin
            bank_store_equal[bank] <= bank_line[bank] == store_line_next;
        end
        line_bank_equal <= line_bank_equal_next;
    end

    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            line_store_equal[index] = (store_source[index] & store_store_equal) |
                                      (load_source[index][0] & bank_store_equal[0]) |
                                      (load_source[index][1] & bank_store_equal[1]) |
                                      (~store_source[index] & ~(|load_source[index]) & own_store_equal[index]);
        end
    end

    // The store miss at MRG is registered here from the store at ALN, together with its line
    // compare, because the store stage flops sit far from the buffers and would start the load
    // allocation. It carries the store's valid, so it resets like the stage valid bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_bank_conflict <= 2'b00;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                store_bank_conflict[bank] <= store_miss_next & (store_line_next == bank_line_next[bank]);
            end
        end
    end

    // KEPT BUFFER WRITE-BACK
    // A store can merge in the cycle in which its buffer is kept, before either registered flag
    // shows it, so the write-back is decided from this cycle's merge and keep. For the same
    // reason no release is decided in a merge cycle, since the write-back must come first.
    assign writeback_set = (engine_keep & (lfb_stored | store_target)) | (store_target & (kept | engine_keep));

    // KEPT BUFFER RELEASE
    // A kept buffer goes when a load has returned hit from it, when the memory test drains,
    // or when a miss or a store lookup cannot get the buffers it needs and the kept one is old enough.
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            old_kept[index] = kept[index] & ~retired[index] & ~writeback[index] & ~store_target[index] &
                              (age[index] == KEEP_AGE);
        end
    end

    // A crossing miss can find one buffer free and still be short of the two it needs
    always_comb begin
        for (int reserving = 0; reserving < 2; reserving++) begin
            buffer_wanted_choice[reserving] = ((load_need[0] != 2'd0) & ~load_conflict[0] & ~load0_ok_choice[reserving]) |
                                              ((load_need[1] != 2'd0) & ~load_conflict[1] & ~load1_ok_choice[reserving]) |
                                              ((reserving == 1) & ~reserve_valid & ~(|free));
        end
    end

    assign buffer_wanted = reserve_request ? buffer_wanted_choice[1] : buffer_wanted_choice[0];
    assign release_kept = kept & ~retired & ~writeback & ~store_target & (load_read_hit | {LFB_COUNT{drain}});
    assign release_now = release_kept | (buffer_wanted ? old_kept : '0);

    // A released buffer goes on matching until it leaves. A store lookup that is in flight
    // as it leaves would find no buffer at MRG and fetch the line again, so the buffer waits
    // for a cycle with none, and for the write-back of any store that merged meanwhile.
    // The hitting load and the short miss are decided late, so they come last.
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            leave_early[index] = ~writeback[index] & ~store_in_flight &
                                 (released[index] | (kept[index] & ~retired[index] & drain));
            leave_on_hit[index] = ~writeback[index] & ~store_in_flight & kept[index] & ~retired[index];
            leave_on_want[index] = ~writeback[index] & ~store_in_flight & old_kept[index];
            leave[index] = leave_early[index] | (leave_on_hit[index] & load_read_hit[index]) |
                           (leave_on_want[index] & buffer_wanted);
        end
    end

    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            freed[index] = valid[index] & retired[index] & (&beat_done[index]) & ~lfb_referenced[index];
        end
    end

    // BUFFER STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            reserved <= '0;
            req_sent <= '0;
            req_done <= '0;
            no_alloc <= '0;
            handled <= '0;
            retired <= '0;
            kept <= '0;
            released <= '0;
            writeback <= '0;
            reserve_valid <= 1'b0;
            reserve_onehot <= '0;
            beat_done <= '0;
            beat_poison <= '0;
            stored_bytes <= '0;
            age <= '0;
        end else begin
            if (|reserve_pick) begin
                reserve_valid <= 1'b1;
                reserve_onehot <= reserve_pick;
            end else if (store_grant | ~reserve_request) begin
                reserve_valid <= 1'b0;
            end

            for (int index = 0; index < LFB_COUNT; index++) begin
                if (reserve_pick[index]) begin
                    reserved[index] <= 1'b1;
                end else if ((store_miss | store_hit) & store_reserved[index]) begin
                    reserved[index] <= 1'b0;
                end else if (reserve_valid & ~reserve_request & reserve_onehot[index]) begin
                    reserved[index] <= 1'b0;
                end

                // A buffer that is not valid holds the state that an allocation starts from,
                // so the late load allocation only sets valid.
                if (~valid[index]) begin
                    valid[index] <= allocate[index];
                    req_sent[index] <= 1'b0;
                    req_done[index] <= 1'b0;
                    no_alloc[index] <= ~alloc_enable;
                    handled[index] <= 1'b0;
                    retired[index] <= 1'b0;
                    kept[index] <= 1'b0;
                    released[index] <= 1'b0;
                    writeback[index] <= 1'b0;
                    beat_done[index] <= 2'b00;
                    beat_poison[index] <= 2'b00;
                    stored_bytes[index] <= store_allocate[index] ? store_be : 16'h0;
                    age[index] <= 7'h0;
                end else begin
                    if (freed[index]) begin
                        valid[index] <= 1'b0;
                    end
                    if (request_load & (head_id == index[1:0])) begin
                        req_sent[index] <= 1'b1;
                    end
                    if (fill_req_valid & fill_req_ready & (fill_req_id == index[1:0])) begin
                        req_done[index] <= 1'b1;
                    end
                    if (engine_take[index]) begin
                        handled[index] <= 1'b1;
                    end
                    if (engine_written[index] | leave[index]) begin
                        retired[index] <= 1'b1;
                    end
                    if (release_now[index]) begin
                        released[index] <= 1'b1;
                    end
                    if (engine_keep[index]) begin
                        kept[index] <= 1'b1;
                    end
                    if (writeback_set[index]) begin
                        writeback[index] <= 1'b1;
                    end else if (engine_writeback_done[index]) begin
                        writeback[index] <= 1'b0;
                    end
                    if (beat_write[index]) begin
                        beat_done[index][beat_half] <= 1'b1;
                        beat_poison[index][beat_half] <= beat_poison_in;
                    end
                    if (store_target[index]) begin
                        stored_bytes[index] <= stored_bytes[index] | store_be;
                    end
                    if (kept[index] & (age[index] != KEEP_AGE)) begin
                        age[index] <= age[index] + 7'h1;
                    end
                end
            end
        end
    end

    // BUFFER DATA
    // Stored bytes are newer than memory, so a fill beat never overwrites them. A beat only
    // lands in a valid buffer and only a buffer that is not valid is allocated, so the beat
    // enables leave out the allocation, which settles late.
    for (genvar index = 0; index < LFB_COUNT; index++) begin : g_data
        logic [27:0]  line;
        logic [127:0] data;
        logic [15:0]  byte_valid;
        logic [15:0]  byte_valid_held;
        logic [15:0]  byte_valid_next;
        logic         full;

        // The gate opens for any buffer that a load could allocate, because the allocation
        // itself settles too late for the gate. The line and data keep their own enables.
        // A buffer that is not valid takes the line and byte valids it would be allocated
        // with, since nothing reads them until it is valid.
        assign data_open[index] = (free_for_loads[index] & any_request) | store_target[index] | beat_write[index];

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_open[index]),
            .test_enable (scan_en),
            .gated_clk   (data_clock[index])
        );

        assign byte_valid_held = byte_valid | (store_target[index] ? store_be : 16'h0);

        always_comb begin
            if (~valid[index]) begin
                byte_valid_next = store_allocate[index] ? store_be : 16'h0;
            end else begin
                byte_valid_next = byte_valid_held | (beat_write[index] ? (beat_half ? 16'hff00 : 16'h00ff) : 16'h0);
            end
        end

        // The full flag is registered beside the byte valids, so that the fill path's choice
        // and the arbiter behind it start from one flop per buffer, not from a 16-input AND.
        always_ff @(posedge data_clock[index]) begin
            if (~valid[index]) begin
                line <= store_allocate[index] ? store_line : candidate_line[index];
            end
            byte_valid <= byte_valid_next;
            full <= &byte_valid_next;
            for (int byte_index = 0; byte_index < 16; byte_index++) begin
                if (store_target[index] & store_be[byte_index]) begin
                    data[byte_index*8 +: 8] <= store_data[byte_index*8 +: 8];
                end else if (beat_write[index] & (beat_half == byte_index[3]) & ~stored_bytes[index][byte_index]) begin
                    data[byte_index*8 +: 8] <= beat_data[(byte_index%8)*8 +: 8];
                end
            end
        end

        assign lfb_line[index] = line;
        assign lfb_data[index] = data;
        assign lfb_byte_valid[index] = byte_valid;
        assign lfb_byte_valid_held[index] = byte_valid_held;
        assign lfb_beat_half[index] = {beat_write[index] & beat_half, beat_write[index] & ~beat_half};
        assign lfb_full[index] = full;

        full_flag: assert property (@(posedge clk) !rst_n | ~valid[index] | (full == (&byte_valid)));
    end

    // BUFFER STATE OUTPUTS
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            lfb_live[index] = valid[index] & ~retired[index];
            lfb_poison[index][0] = beat_poison[index][0] & ~(&stored_bytes[index][7:0]);
            lfb_poison[index][1] = beat_poison[index][1] & ~(&stored_bytes[index][15:8]);
            lfb_stored[index] = |stored_bytes[index];
            lfb_fill_ready[index] = lfb_live[index] & lfb_full[index] & ~handled[index] & ~kept[index];
        end
    end

    assign lfb_no_alloc = no_alloc;
    // A kept buffer is written back only after its own fill request has left, so that
    // request never names a line that is being evicted.
    assign lfb_writeback = writeback & kept & ~retired & req_done;
    assign lfb_busy = |(valid | reserved);

    // FILL REQUEST ORDER
    // Buffer numbers wait in allocation order. A line still in the victim line or on the
    // eviction port is not requested until its eviction has been accepted, so the memory
    // returns the written-back data.
    assign head_id = order[0];

    always_comb begin
        head_blocked = 1'b0;
        for (int index = 0; index < LFB_COUNT; index++) begin
            if (head_id == index[1:0]) begin
                head_blocked = (victim_valid[0] & (victim_line[0] == lfb_line[index])) |
                               (victim_valid[1] & (victim_line[1] == lfb_line[index]));
            end
        end
    end

    assign request_waiting = (order_count != 2'd0) & ~head_blocked;
    assign request_load = request_waiting & (~fill_req_valid | fill_req_ready);

    // The order is worked out both with and without the head request leaving, and the port's
    // ready picks one at the end. This cycle's allocations are appended after it, the store's
    // first.
    always_comb begin
        for (int leaves = 0; leaves < 2; leaves++) begin
            for (int reserving = 0; reserving < 2; reserving++) begin
                order_choice[leaves][reserving] = order;
                order_count_choice[leaves][reserving] = order_count;
                if (leaves == 1) begin
                    for (int position = 0; position < LFB_COUNT - 1; position++) begin
                        order_choice[leaves][reserving][position] = order[position+1];
                    end
                    order_count_choice[leaves][reserving] = order_count - 2'd1;
                end
                for (int index = 0; index < LFB_COUNT; index++) begin
                    if (store_allocate[index]) begin
                        order_choice[leaves][reserving][order_count_choice[leaves][reserving]] = index[1:0];
                        order_count_choice[leaves][reserving] = order_count_choice[leaves][reserving] + 2'd1;
                    end
                end
                if (granted_count[reserving] != 2'd0) begin
                    order_choice[leaves][reserving][order_count_choice[leaves][reserving]] = first_free_index[reserving];
                end
                if (granted_count[reserving] == 2'd2) begin
                    order_choice[leaves][reserving][order_count_choice[leaves][reserving] + 2'd1] = second_free_index[reserving];
                end
                order_count_choice[leaves][reserving] = order_count_choice[leaves][reserving] + granted_count[reserving];
            end
        end
    end

    assign order_next = order_choice[request_load][reserve_request];
    assign order_count_next = order_count_choice[request_load][reserve_request];

    // REQUEST REGISTER
    // The port's ready comes from the south edge, so the register's next values are worked
    // out for both of its values, and the ready picks at the register as it does for the order.
    always_comb begin
        head_line = fill_req_addr;
        for (int index = 0; index < LFB_COUNT; index++) begin
            if (head_id == index[1:0]) begin
                head_line = lfb_line[index];
            end
        end
        for (int ready = 0; ready < 2; ready++) begin
            request_taken[ready] = request_waiting & (~fill_req_valid | ready[0]);
            request_valid_choice[ready] = request_taken[ready] | (fill_req_valid & ~ready[0]);
            request_addr_choice[ready] = request_taken[ready] ? head_line : fill_req_addr;
            request_id_choice[ready] = request_taken[ready] ? head_id : fill_req_id;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= '0;
            order_count <= 2'd0;
            fill_req_valid <= 1'b0;
            fill_req_addr <= 28'h0;
            fill_req_id <= 2'd0;
        end else begin
            order <= order_next;
            order_count <= order_count_next;
            fill_req_valid <= request_valid_choice[fill_req_ready];
            fill_req_addr <= request_addr_choice[fill_req_ready];
            fill_req_id <= request_id_choice[fill_req_ready];
        end
    end

    beat_not_allocated: assert property (@(posedge clk) !rst_n | ~(|(beat_write & allocate)));
    // The buffer choice relies on these
    allocate_invalid: assert property (@(posedge clk) !rst_n | ~(|(allocate & valid)));
    one_line_per_bank: assert property (@(posedge clk) !rst_n | ~(|(bank_request[0] & bank_request[1])));
    for (genvar index = 0; index < LFB_COUNT; index++) begin : g_check
        load_line_requested: assert property (@(posedge clk) !rst_n | ~load_allocate[index] | store_allocate[index] |
                                              (load0_ok & bank_request[0][candidate_bank[index]]) |
                                              (load1_ok & bank_request[1][candidate_bank[index]]));
    end

    // WAKE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_wake <= 1'b0;
        end else begin
            ld_wake <= |(engine_written | engine_keep);
        end
    end

endmodule
