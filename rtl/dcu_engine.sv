// Fill path controller: victim reads and fill writes, repairs, tag marking and the set walks.
module dcu_engine
    import dcu_pkg::*;
#(
    parameter int LFB_COUNT = 2
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          enable,
    input  logic [1:0]                    way_lock,

    // LINE-FILL BUFFERS
    input  logic [LFB_COUNT-1:0]          lfb_fill_ready,
    input  logic [LFB_COUNT-1:0]          lfb_no_alloc,
    input  logic [LFB_COUNT-1:0]          lfb_stored,
    input  logic [LFB_COUNT-1:0]          lfb_writeback,
    input  logic [LFB_COUNT-1:0][27:0]    lfb_line,
    input  logic [LFB_COUNT-1:0][127:0]   lfb_data,
    input  logic [LFB_COUNT-1:0][1:0]     lfb_poison,
    output logic [LFB_COUNT-1:0]          engine_take,
    output logic [LFB_COUNT-1:0]          engine_written,
    output logic [LFB_COUNT-1:0]          engine_keep,
    output logic [LFB_COUNT-1:0]          engine_writeback_done,

    // REPLACEMENT STATE
    output logic                          lru_load,
    output logic                          lru_bank,
    output logic [7:0]                    lru_set,
    input  logic                          lru_way,
    output logic                          fill_update,
    output logic                          fill_bank,
    output logic [7:0]                    fill_set,
    output logic                          fill_way,

    // REPAIR AND MARK REQUESTS
    input  logic [1:0]                    repair_request,
    input  logic [1:0][27:0]              repair_line,
    input  logic [1:0]                    repair_way,
    input  logic [1:0]                    mark_request,
    input  logic [1:0][7:0]               mark_set,

    // SET WALKS
    input  logic                          drain_walk_request,
    output logic                          drain_walk_done,
    input  logic                          release_command,

    // BANK ACCESS
    output logic [1:0]                    request_valid_next,   // [eviction port ready]
    output logic                          request_bank,
    output logic [7:0]                    request_set,
    output logic [1:0]                    request_kind,
    output logic                          request_way,
    output logic                          request_choose,
    output logic [1:0]                    request_tag_mask,
    output logic [47:0]                   request_entry,
    output logic [127:0]                  request_data,
    output logic [15:0]                   request_ecc,
    input  logic                          grant,

    // ALN STAGE OF THE ENGINE'S READ
    input  logic [1:0]                    aln_engine,
    input  logic [1:0]                    aln_way,
    input  logic [1:0]                    aln_victim_none,
    input  logic [1:0][1:0][23:0]         aln_entry,
    input  logic [1:0][1:0]               aln_parity_error,
    input  logic [1:0][127:0]             victim_view_data,
    input  logic [1:0][15:0]              victim_view_syndrome,

    // STORES IN FLIGHT IN THE NEXT CYCLE AND THE SET LOCK
    input  logic [4:0]                    store_next_valid,
    input  logic [4:0][8:0]               store_next_index,
    output logic                          lock_valid_next,
    output logic [8:0]                    lock_next_index,

    // VICTIM LINE
    input  logic                          victim_busy,
    input  logic [1:0]                    victim_busy_next,     // [eviction port ready]
    output logic                          victim_load_array,
    output logic                          victim_select_array,
    output logic                          victim_quiet,
    output logic [27:0]                   victim_array_line,
    output logic [127:0]                  victim_array_data,
    output logic [15:0]                   victim_array_syndrome,
    output logic                          victim_load_buffer,
    output logic [27:0]                   victim_buffer_line,
    output logic [127:0]                  victim_buffer_data,
    output logic [1:0]                    victim_buffer_poison,

    output logic                          event_parity,
    output logic                          idle
);

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_TAG_WRITE = 2'd1;
    localparam logic [1:0] KIND_LINE_WRITE = 2'd2;

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_READ = 3'd1;
    localparam logic [2:0] STATE_RAM = 3'd2;
    localparam logic [2:0] STATE_SEL = 3'd3;
    localparam logic [2:0] STATE_CHECK = 3'd4;
    localparam logic [2:0] STATE_WRITE = 3'd5;

    localparam logic [2:0] OP_FILL = 3'd0;
    localparam logic [2:0] OP_REPAIR = 3'd1;
    localparam logic [2:0] OP_MARK = 3'd2;
    localparam logic [2:0] OP_DRAIN = 3'd3;
    localparam logic [2:0] OP_RELEASE = 3'd4;

    logic [2:0]                state;
    logic [2:0]                state_next;
    logic                      start;
    logic [2:0]                op;
    logic [2:0]                op_next;
    logic                      needs_victim_next;
    logic                      bank;
    logic                      check_bank;
    logic [7:0]                set;
    logic                      bank_next;
    logic [7:0]                set_next;
    logic                      way;
    logic                      fill_way_held;      // way of the fill write, for the LRU alone
    logic [LFB_COUNT-1:0]      buffer;
    logic [18:0]               target_tag;
    logic [1:0]                write_kind;
    logic [1:0]                write_mask;
    logic [47:0]               write_entry;
    logic [15:0]               write_ecc;
    logic                      fill_keep;

    logic                      mark_pending;
    logic                      mark_bank;
    logic [7:0]                mark_pending_set;
    logic                      repair_pending;
    logic [27:0]               repair_pending_line;
    logic                      repair_pending_way;

    logic                      walk_active;
    logic                      walk_drain;
    logic [9:0]                walk_index;
    logic                      release_pending;

    logic [LFB_COUNT-1:0]      fill_pick;
    logic [LFB_COUNT-1:0]      writeback_pick;
    logic [27:0]               fill_line;
    logic                      fill_no_alloc;
    logic                      start_writeback;
    logic                      start_fill;
    logic                      fill_leg;
    logic                      other_bank_next;
    logic [7:0]                other_set_next;
    logic [LFB_COUNT-1:0]      buffer_conflict;
    logic                      other_conflict;
    logic                      hazard;
    logic                      lru_read;
    logic                      lru_capture;
    logic                      read_next;
    logic                      request_early;

    logic                      check_way;
    logic [23:0]               check_entry;
    logic [1:0]                failing;
    logic                      check_none;
    logic                      fill_dirty;
    logic [1:0][23:0]          new_entry;
    logic [1:0]                new_mask;
    logic [1:0][1:0][23:0]     side_new_entry;
    logic [1:0][1:0]           side_new_mask;
    logic                      line_write;
    logic [1:0]                side_way;
    logic [1:0][23:0]          side_entry;
    logic [1:0]                side_repair_match;
    logic [1:0]                side_drain_dirty;
    logic [1:0]                side_write;
    logic [1:0]                side_keep;
    logic [1:0]                side_victim;
    logic [127:0]              buffer_data;
    logic [1:0]                buffer_poison;
    logic [1:0][7:0]           buffer_check;
    logic [127:0]              writeback_data;
    logic [1:0]                writeback_poison;
    logic [27:0]               writeback_line;

    assign start = (state == STATE_IDLE) & enable;

    // PENDING REQUESTS
    // One repair and one mark wait at a time. A request arriving while one waits is
    // dropped, and the next access that sees the same error raises it again.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_pending <= 1'b0;
            repair_pending <= 1'b0;
        end else begin
            if (start & mark_pending) begin
                mark_pending <= 1'b0;
            end else if (~mark_pending & (|mark_request)) begin
                mark_pending <= 1'b1;
            end
            if (start & ~mark_pending & repair_pending) begin
                repair_pending <= 1'b0;
            end else if (~repair_pending & (|repair_request)) begin
                repair_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~mark_pending) begin
            mark_bank <= ~mark_request[0];
            mark_pending_set <= mark_request[0] ? mark_set[0] : mark_set[1];
        end
        if (~repair_pending) begin
            repair_pending_line <= repair_request[0] ? repair_line[0] : repair_line[1];
            repair_pending_way <= repair_request[0] ? repair_way[0] : repair_way[1];
        end
    end

    // CANDIDATES
    always_comb begin
        fill_pick = '0;
        writeback_pick = '0;
        for (int index = LFB_COUNT - 1; index >= 0; index--) begin
            if (lfb_fill_ready[index]) begin
                fill_pick = '0;
                fill_pick[index] = 1'b1;
            end
            if (lfb_writeback[index]) begin
                writeback_pick = '0;
                writeback_pick[index] = 1'b1;
            end
        end
    end

    always_comb begin
        fill_line = '0;
        fill_no_alloc = 1'b0;
        buffer_data = '0;
        buffer_poison = 2'b00;
        writeback_line = '0;
        writeback_data = '0;
        writeback_poison = 2'b00;
        for (int index = 0; index < LFB_COUNT; index++) begin
            fill_line |= fill_pick[index] ? lfb_line[index] : 28'h0;
            fill_no_alloc |= fill_pick[index] & lfb_no_alloc[index];
            buffer_data |= buffer[index] ? lfb_data[index] : 128'h0;
            buffer_poison |= buffer[index] ? lfb_poison[index] : 2'b00;
            writeback_line |= writeback_pick[index] ? lfb_line[index] : 28'h0;
            writeback_data |= writeback_pick[index] ? lfb_data[index] : 128'h0;
            writeback_poison |= writeback_pick[index] ? lfb_poison[index] : 2'b00;
        end
    end

    assign start_writeback = start & ~mark_pending & ~repair_pending & (|writeback_pick) & ~victim_busy;
    assign fill_leg = (state == STATE_IDLE) & ~mark_pending & ~repair_pending & ~((|writeback_pick) & ~victim_busy) & (|fill_pick);
    assign start_fill = start & fill_leg;

    // HAZARDS
    // A victim read waits for every store of the set from RAM to the pending store write.
    // The compare is made on the next set and the next stores in flight. Each buffer's line is
    // compared on its own, so that a buffer becoming full selects a result rather than an address.
    always_comb begin
        other_conflict = 1'b0;
        for (int index = 0; index < 5; index++) begin
            other_conflict |= store_next_valid[index] & (store_next_index[index] == {other_set_next, other_bank_next});
        end
        for (int buffer_index = 0; buffer_index < LFB_COUNT; buffer_index++) begin
            buffer_conflict[buffer_index] = 1'b0;
            for (int index = 0; index < 5; index++) begin
                buffer_conflict[buffer_index] |= store_next_valid[index] &
                                                 (store_next_index[index] == lfb_line[buffer_index][8:0]);
            end
        end
    end

    assign hazard = fill_leg ? |(fill_pick & buffer_conflict) : other_conflict;
    assign needs_victim_next = (op_next == OP_FILL) | (op_next == OP_REPAIR) | (op_next == OP_DRAIN);

    // CHECK OF THE ENTRIES READ
    // The bank chose the way at SEL: the victim for a fill, else the operation's own way.
    // Every entry failing parity is marked by the same tag write.
    assign check_way = aln_way[check_bank];
    assign check_entry = aln_entry[check_bank][check_way];
    assign check_none = aln_victim_none[check_bank];
    assign failing = aln_parity_error[check_bank];

    assign fill_dirty = |(buffer & lfb_stored) | (|buffer_poison);

    // The tag write is worked out for both banks and picked by the bank copy at the end, so
    // that the copy selects a result rather than the entries that the write starts from.
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            for (int index = 0; index < 2; index++) begin
                side_new_entry[side][index] = ENTRY_MARKED;
                side_new_mask[side][index] = aln_parity_error[side][index];
                if (aln_way[side] == index[0]) begin
                    if ((op == OP_FILL) & ~aln_victim_none[side]) begin
                        side_new_entry[side][index] = make_entry(target_tag, 1'b1, fill_dirty);
                        side_new_mask[side][index] = 1'b1;
                    end
                    if ((op == OP_REPAIR) & side_repair_match[side]) begin
                        side_new_entry[side][index] = 24'h0;
                        side_new_mask[side][index] = 1'b1;
                    end
                    if ((op == OP_DRAIN) & side_drain_dirty[side]) begin
                        side_new_entry[side][index] = make_entry(side_entry[side][18:0], 1'b1, 1'b0);
                        side_new_mask[side][index] = 1'b1;
                    end
                end
                if ((op == OP_RELEASE) & ~aln_parity_error[side][index] & ~aln_entry[side][index][19] &
                    aln_entry[side][index][20]) begin
                    side_new_entry[side][index] = 24'h0;
                    side_new_mask[side][index] = 1'b1;
                end
            end
        end
    end

    assign new_entry = side_new_entry[check_bank];
    assign new_mask = side_new_mask[check_bank];
    assign line_write = (op == OP_FILL) & ~check_none;

    // The decisions that leave the check cycle (write or not, keep, victim load) are also worked
    // out for both banks at once and picked by the bank at the end, so that the bank copy selects
    // a result rather than the entries that the compares start from.
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            side_way[side] = aln_way[side];
            side_entry[side] = aln_entry[side][side_way[side]];
            side_repair_match[side] = ~aln_parity_error[side][side_way[side]] & side_entry[side][19] &
                                      (side_entry[side][18:0] == target_tag);
            side_drain_dirty[side] = ~aln_parity_error[side][side_way[side]] & side_entry[side][19] & side_entry[side][20];
            side_write[side] = (|aln_parity_error[side]) |
                               ((op == OP_FILL) & ~aln_victim_none[side]) |
                               ((op == OP_REPAIR) & side_repair_match[side]) |
                               ((op == OP_DRAIN) & side_drain_dirty[side]) |
                               ((op == OP_RELEASE) & (|(~aln_parity_error[side] &
                                                       {~aln_entry[side][1][19] & aln_entry[side][1][20],
                                                        ~aln_entry[side][0][19] & aln_entry[side][0][20]})));
            side_keep[side] = aln_victim_none[side] & ~(|aln_parity_error[side]);
            side_victim[side] = ((op == OP_FILL) & ~aln_victim_none[side] & side_entry[side][19] & side_entry[side][20]) |
                                ((op == OP_REPAIR) & side_repair_match[side] & side_entry[side][20]) |
                                ((op == OP_DRAIN) & side_drain_dirty[side]);
        end
    end

    // STATE MACHINE
    // The next state and operation are also used to register the bank request and the lock.
    always_comb begin
        state_next = state;
        op_next = op;
        case (state)
            STATE_IDLE: begin
                if (~enable) begin
                    state_next = STATE_IDLE;
                end else if (mark_pending) begin
                    op_next = OP_MARK;
                    state_next = STATE_READ;
                end else if (repair_pending) begin
                    op_next = OP_REPAIR;
                    state_next = STATE_READ;
                end else if ((|writeback_pick) & ~victim_busy) begin
                    state_next = STATE_IDLE;
                end else if (|fill_pick) begin
                    op_next = OP_FILL;
                    if (~fill_no_alloc & ~(&way_lock)) begin
                        state_next = STATE_READ;
                    end
                end else if (walk_active) begin
                    op_next = walk_drain ? OP_DRAIN : OP_RELEASE;
                    state_next = STATE_READ;
                end
            end

            STATE_READ: begin
                if (grant) begin
                    state_next = STATE_RAM;
                end
            end

            STATE_RAM: begin
                state_next = STATE_SEL;
            end

            STATE_SEL: begin
                state_next = STATE_CHECK;
            end

            STATE_CHECK: begin
                state_next = side_write[check_bank] ? STATE_WRITE : STATE_IDLE;
            end

            STATE_WRITE: begin
                if (grant) begin
                    state_next = STATE_IDLE;
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            op <= OP_FILL;
            walk_active <= 1'b0;
            walk_drain <= 1'b0;
            walk_index <= 10'h0;
            drain_walk_done <= 1'b0;
            buffer <= '0;
            fill_keep <= 1'b0;
            release_pending <= 1'b0;
            lru_read <= 1'b0;
            lru_capture <= 1'b0;
        end else begin
            state <= state_next;
            op <= op_next;
            lru_read <= start_fill & (state_next == STATE_READ);
            lru_capture <= lru_read;
            if (~drain_walk_request) begin
                drain_walk_done <= 1'b0;
            end
            if (release_command) begin
                release_pending <= 1'b1;
            end

            // BUFFERS AND WALKS
            if ((state == STATE_IDLE) & enable & ~mark_pending & ~repair_pending & ~((|writeback_pick) & ~victim_busy)) begin
                if (|fill_pick) begin
                    buffer <= fill_pick;
                end else if (walk_active) begin
                    walk_index <= walk_index + (walk_drain ? 10'd1 : 10'd2);
                    if (walk_index >= (walk_drain ? 10'h3ff : 10'h3fe)) begin
                        walk_active <= 1'b0;
                    end
                end else if (walk_drain) begin
                    drain_walk_done <= 1'b1;
                    walk_drain <= 1'b0;
                end else if (drain_walk_request & ~drain_walk_done) begin
                    walk_active <= 1'b1;
                    walk_drain <= 1'b1;
                    walk_index <= 10'h0;
                end else if (release_pending & ~release_command) begin
                    walk_active <= 1'b1;
                    walk_index <= 10'h0;
                    release_pending <= 1'b0;
                end
            end

            if (state == STATE_CHECK) begin
                fill_keep <= (op == OP_FILL) & check_none;
            end
        end
    end

    // OPERATION ADDRESS, WAY AND WRITE
    // The fill leg is taken last, since a buffer becoming full is the latest of the choices.
    // It applies only in idle with no mark or repair waiting, so it never hides them.
    always_comb begin
        other_bank_next = bank;
        other_set_next = set;
        if (state == STATE_IDLE) begin
            if (mark_pending) begin
                other_bank_next = mark_bank;
                other_set_next = mark_pending_set;
            end else if (repair_pending) begin
                other_bank_next = repair_pending_line[0];
                other_set_next = repair_pending_line[8:1];
            end else if (walk_active) begin
                other_bank_next = walk_index[1];
                other_set_next = walk_index[9:2];
            end
        end
    end

    assign bank_next = fill_leg ? fill_line[0] : other_bank_next;
    assign set_next = fill_leg ? fill_line[8:1] : other_set_next;

    always_ff @(posedge clk) begin
        bank <= bank_next;
        set <= set_next;
        if (state == STATE_SEL) begin
            check_bank <= bank;
        end

        // The LRU bit of a fill arrives two cycles after the buffer was taken, in READ or RAM
        if (lru_capture) begin
            way <= lru_way;
        end
        case (state)
            STATE_IDLE: begin
                if (~mark_pending & repair_pending) begin
                    way <= repair_pending_way;
                    target_tag <= repair_pending_line[27:9];
                end else if (~mark_pending & ~((|writeback_pick) & ~victim_busy) & (|fill_pick)) begin
                    target_tag <= fill_line[27:9];
                end else if (~mark_pending & walk_active) begin
                    way <= walk_index[0];
                end
            end

            STATE_CHECK: begin
                way <= check_way;
                fill_way_held <= check_way;
                write_kind <= line_write ? KIND_LINE_WRITE : KIND_TAG_WRITE;
                write_mask <= new_mask;
                write_entry <= {new_entry[1], new_entry[0]};
            end

            default: begin
            end
        endcase
    end

    // BANK ACCESS
    // The request is given for the next cycle, so that arbitration can register its outcome.
    // The victim line's next state waits for the eviction port's ready, so the request is
    // given for both values of the ready.
    assign read_next = (state_next == STATE_READ) & ~hazard;
    assign request_early = (read_next & ~needs_victim_next) | (state_next == STATE_WRITE);
    assign request_valid_next[0] = request_early | (read_next & ~victim_busy_next[0]);
    assign request_valid_next[1] = request_early | (read_next & ~victim_busy_next[1]);

    assign request_bank = bank;
    assign request_set = set;
    assign request_kind = (state == STATE_WRITE) ? write_kind : KIND_READ;
    assign request_way = way;
    assign request_choose = (op == OP_FILL);
    assign request_tag_mask = write_mask;
    assign request_entry = write_entry;
    // The LRU set is registered as the fill starts and read over the next two cycles, which keeps
    // the 512-flop read off both the fill decision and the macro enables.
    assign lru_load = start_fill;
    assign lru_bank = fill_line[0];
    assign lru_set = fill_line[8:1];

    // Fill write data gets fresh check bits, and a poisoned word gets the poison pattern.
    // The buffer is final once its victim read is checked, so the check bits are
    // registered then to keep the encoder off the macro input path.
    for (genvar half = 0; half < 2; half++) begin : g_encode
        ecc_encode u_encode (
            .data  (buffer_data[half*64 +: 64]),
            .check (buffer_check[half])
        );
    end

    always_ff @(posedge clk) begin
        if (state == STATE_CHECK) begin
            write_ecc[7:0] <= buffer_check[0] ^ (buffer_poison[0] ? ECC_POISON : 8'h00);
            write_ecc[15:8] <= buffer_check[1] ^ (buffer_poison[1] ? ECC_POISON : 8'h00);
        end
    end

    assign request_ecc = write_ecc;
    assign request_data = buffer_data;

    // SET LOCK
    assign lock_valid_next = (state_next != STATE_IDLE);
    assign lock_next_index = {set_next, bank_next};

    // LINE-FILL BUFFER HAND-OFF
    assign engine_take = start_fill ? fill_pick : '0;
    assign engine_keep = ((start_fill & (fill_no_alloc | (&way_lock))) ? fill_pick : '0) |
                         ((state == STATE_CHECK & op == OP_FILL & side_keep[check_bank]) ? buffer : '0) |
                         ((state == STATE_WRITE & grant & op == OP_FILL & fill_keep) ? buffer : '0);
    assign engine_written = (state == STATE_WRITE & grant & op == OP_FILL & ~fill_keep) ? buffer : '0;
    assign engine_writeback_done = start_writeback ? writeback_pick : '0;

    assign fill_update = state == STATE_WRITE & grant & op == OP_FILL & ~fill_keep;
    assign fill_bank = bank;
    assign fill_set = set;
    // The LRU's 512 loads take the way from a copy loaded only at CHECK, which a fill write
    // always follows, so they stay off the way's net to the arbiter and the banks.
    assign fill_way = fill_way_held;

    // VICTIM LINE
    // The engine's read is at ALN in the check cycle, so the line is taken from there.
    assign victim_load_array = (state == STATE_CHECK) & side_victim[check_bank];
    // The victim line takes its input select from the state alone, since a load from the
    // array happens only in the check cycle and a load from a buffer only in idle.
    assign victim_select_array = (state == STATE_CHECK);
    assign victim_quiet = (op == OP_REPAIR);
    assign victim_array_line = {check_entry[18:0], set, bank};
    assign victim_array_data = victim_view_data[bank];
    assign victim_array_syndrome = victim_view_syndrome[bank];
    assign victim_load_buffer = start_writeback;
    assign victim_buffer_line = writeback_line;
    assign victim_buffer_data = writeback_data;
    assign victim_buffer_poison = writeback_poison;

    // The check cycle must meet the engine's own read at ALN
    engine_check_aligned: assert property (@(posedge clk) !rst_n | (state != STATE_CHECK) | aln_engine[bank]);
    engine_check_bank: assert property (@(posedge clk) !rst_n | (state != STATE_CHECK) | (check_bank == bank));
    engine_check_write: assert property (@(posedge clk) !rst_n | (state != STATE_CHECK) |
                                         (side_write[check_bank] == ((|new_mask) | line_write)));

    // The bank takes a fill's LRU way from this register at SEL, so it must be loaded by RAM
    engine_fill_way: assert property (@(posedge clk) !rst_n | ~fill_update | (fill_way_held == way));
    engine_lru_in_read: assert property (@(posedge clk) !rst_n | ~lru_capture |
                                         (((state == STATE_READ) | (state == STATE_RAM)) & (op == OP_FILL)));

    assign event_parity = (state == STATE_CHECK) & (|failing) & (op != OP_MARK);
    assign idle = (state == STATE_IDLE) & ~mark_pending & ~repair_pending & ~walk_active & ~release_pending;

endmodule
