// Two-entry store queue with tail merge and a registered ready.
module dcu_store_queue (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            accept_enable,

    // PORT
    input  logic            st_valid,
    output logic            st_ready,
    input  logic [27:0]     st_line,
    input  logic [15:0]     st_be,
    input  logic [127:0]    st_data,

    // HEAD
    output logic            head_valid,
    output logic [27:0]     head_line,
    output logic [15:0]     head_be,
    output logic [127:0]    head_data,
    input  logic            head_grant,
    output logic            head_request_held,  // for the next cycle, if the head is not granted now
    output logic            head_bank_held,

    // NEXT CYCLE'S SET HAZARDS
    input  logic [2:0]      stage_next_valid,  // SEL, ALN, MRG
    input  logic [2:0][8:0] stage_next_index,
    input  logic            lock_valid_next,
    input  logic [8:0]      lock_next_index,

    // OLDER STORES FOR THE LOAD OVERLAP CHECK
    output logic [1:0]      older_valid,
    output logic [1:0][27:0] older_line,
    output logic [1:0][15:0] older_be,
    output logic            empty
);

    logic [1:0]         entry_full;
    logic [1:0]         entry_fresh;
    logic [1:0][27:0]   entry_line;
    logic [1:0][15:0]   entry_be;
    logic [1:0][127:0]  entry_data;
    logic [1:0]         entry_clock;
    logic [1:0]         entry_open;        // gate enables, registered
    logic [1:0]         entry_open_next;
    logic               head;
    logic               head_select;       // copy of head for the wide selects
    logic [1:0][27:0]   compare_line;      // copies of the entry lines for the port compare
    logic [1:0]         line_equal_entry;

    logic [1:0][15:0]   joined_be;
    logic [1:0][127:0]  joined_data;
    logic [1:0]         join_into;         // spare entry holds bytes for the head
    logic [1:0]         join_from;
    logic [1:0]         join_into_next;
    logic [1:0]         join_from_next;
    logic [1:0]         entry_valid;
    logic [1:0]         entry_full_next;
    logic               accept;
    logic               store;
    logic [1:0]         count;
    logic [1:0]         count_after_grant;
    logic               head_after_grant;
    logic               spare;
    logic               line_equal;
    logic               ready_next;
    logic               merge;
    logic [1:0]         entry_store;
    logic [1:0]         entry_keep;
    logic               head_kept_held;    // head valid without and with this cycle's store
    logic               head_stored_held;
    logic [1:0]         open_without_store;
    logic [1:0]         open_with_store;
    logic [8:0]         head_index;
    logic               head_blocked_next;

    // QUEUE STATE
    // Every accepted store is written into the spare entry, the one that an insert would
    // take, so no entry flop waits for the st_addr compare. A store for the tail line stays
    // there for a cycle with join_into set on the head and join_from on itself, and is
    // folded into the head at the next edge. Until then the head outputs show both entries
    // joined, and the spare entry is full but not valid. Only the join flags and st_ready
    // take the compare.
    assign entry_valid = entry_full & ~join_from;
    assign accept = st_valid & st_ready;
    assign store = accept & (|st_be);
    assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    assign count_after_grant = count - {1'b0, head_grant};
    assign head_after_grant = head ^ head_grant;
    assign spare = head ^ (count != 2'd0);

    // Ready is only high with at most one entry, so a store joins only a lone entry that
    // is not starting its lookup in this cycle. A store without byte enables is dropped.
    // The port compares with copies of the entry lines kept by the store pins, because the
    // entry lines themselves drive the macro address and sit by the arbiter. The entry lines
    // load from the copies a cycle later (see ENTRY DATA).
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            line_equal_entry[index] = compare_line[index] == st_line;
        end
    end

    assign line_equal = line_equal_entry[head];
    assign merge = store & (count == 2'd1) & ~head_grant & line_equal;

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            join_into_next[index] = merge & (head_after_grant == index[0]);
            join_from_next[index] = merge & (head_after_grant != index[0]);
        end
    end

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            entry_store[index] = store & (spare == index[0]);
        end
    end

    // READY
    // Ready stays high with at most one entry left after this cycle. The line compare of
    // the store port is kept to the last gates of that decision.
    assign ready_next = accept_enable &
                        ((count_after_grant == 2'd0) |
                         ((count_after_grant == 2'd1) & (~accept | ~(|st_be) | line_equal)));

    // The store port's byte enables arrive late, so the store is the last term of each
    // next state.
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            entry_keep[index] = entry_full[index] & ~(head_grant & (head == index[0])) & ~join_from[index];
            entry_full_next[index] = entry_keep[index] | entry_store[index];
        end
    end

    // The head's valid for the next cycle goes to the buffer reservation in the south band. Its
    // two terms are registered apart, so that the store port's term ends at a flop by the port.
    assign head_valid = head_kept_held | head_stored_held;

    // An entry written at the last edge holds only a store of the cycle before, which is
    // ordered after the loads accepted in that cycle. The head is never a join source, so
    // its valid bit for the next cycle is its full bit, registered for the buffer reservation.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_full <= 2'b00;
            entry_fresh <= 2'b00;
            head <= 1'b0;
            join_into <= 2'b00;
            join_from <= 2'b00;
            st_ready <= 1'b0;
            entry_open <= 2'b00;
            head_kept_held <= 1'b0;
            head_stored_held <= 1'b0;
        end else begin
            entry_full <= entry_full_next;
            entry_fresh <= entry_store;
            head <= head_after_grant;
            join_into <= join_into_next;
            join_from <= join_from_next;
            st_ready <= ready_next;
            entry_open <= entry_open_next;
            head_kept_held <= entry_keep[head_after_grant];
            head_stored_held <= store & (spare == head_after_grant);
        end
    end

    // Head copy for the 172 selects of the head outputs. It has no reset, unlike head, so that
    // synthesis keeps the two apart. The grant is 0 in reset, so it reads 0 from the first edge.
    always_ff @(posedge clk) begin
        head_select <= head_after_grant;
    end

    // JOINED VIEW
    // The newer bytes of the spare entry win over the head by the spare's own byte enables.
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            joined_be[index] = entry_be[index];
            joined_data[index] = entry_data[index];
            if (join_into[index]) begin
                joined_be[index] = entry_be[index] | entry_be[~index[0]];
                for (int byte_index = 0; byte_index < 16; byte_index++) begin
                    if (entry_be[~index[0]][byte_index]) begin
                        joined_data[index][byte_index*8 +: 8] = entry_data[~index[0]][byte_index*8 +: 8];
                    end
                end
            end
        end
    end

    // ENTRY DATA
    // The spare entry takes the port while st_ready is high, whether or not a store is
    // accepted, because its contents count only once entry_full is set. The head takes the
    // joined bytes while a join is due, and reloads its own bytes otherwise. The line is taken
    // from its copy in the cycle after the store, so that the port reaches only the copies.
    // Nothing reads an entry's line in that cycle: the entry cannot be granted before the
    // next one, and the lookup request reads the copy.
    // The gate's clock arrives ahead of the entry flops' clock, so the enables come from
    // flops, loaded from the next state without the store port's line compare. They open
    // for the spare whenever st_ready may rise and for the head whenever a store may join,
    // which the port qualification by st_ready makes harmless. A merged store fills the
    // spare without making it valid and leaves one entry after the grant, so the next spare
    // only needs to know whether any entry stays. Both outcomes of the late store are
    // formed first and the store picks one.
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            open_without_store[index] = accept_enable & (count_after_grant <= 2'd1) &
                                        ((head_after_grant ^ (count_after_grant != 2'd0)) == index[0]);
            open_with_store[index] = (accept_enable & (count_after_grant <= 2'd1) & (head_after_grant != index[0])) |
                                     ((count == 2'd1) & ~head_grant & (head_after_grant == index[0])) |
                                     (spare == index[0]);
            entry_open_next[index] = store ? open_with_store[index] : open_without_store[index];
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 2; index++) begin
            if (st_ready & (spare == index[0])) begin
                compare_line[index] <= st_line;
            end
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic [27:0]  line;
        logic [15:0]  byte_enable;
        logic [127:0] data;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_open[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
            if (st_ready & (spare == index)) begin
                byte_enable <= st_be;
                data <= st_data;
            end else begin
                byte_enable <= joined_be[index];
                data <= joined_data[index];
            end
            if (entry_fresh[index]) begin
                line <= compare_line[index];
            end
        end

        assign entry_line[index] = line;
        assign entry_be[index] = byte_enable;
        assign entry_data[index] = data;
    end

    // LOOKUP REQUEST
    // The head asks for a lookup when it holds a reserved buffer and no store of its set is
    // between RAM and MRG, nor the fill path on that set. The request is given for the next
    // cycle, from the stages and lock of the next cycle, so that arbitration can register its
    // outcome. It is formed as if the head were not granted now, since a granted head has spent
    // its reservation, and the arbiter drops it after a grant and adds the reservation. A store
    // that enters an empty queue gets its reservation a cycle later at the earliest, so only an
    // entry that stays can ask, and the store port is kept off this path.
    assign head_index = compare_line[head][8:0];

    always_comb begin
        head_blocked_next = lock_valid_next & (lock_next_index == head_index);
        for (int stage = 0; stage < 3; stage++) begin
            head_blocked_next |= stage_next_valid[stage] & (stage_next_index[stage] == head_index);
        end
    end

    assign head_request_held = entry_valid[head] & ~head_blocked_next;
    assign head_bank_held = head_index[0];

    // OUTPUTS
    assign head_line = entry_line[head_select];
    assign head_be = joined_be[head_select];
    assign head_data = joined_data[head_select];

    assign older_valid = entry_valid & ~entry_fresh;
    assign older_line = compare_line;
    assign older_be = joined_be;
    assign empty = ~(|entry_valid);

    // The copies must follow the entries and the head they stand for
    head_copy: assert property (@(posedge clk) !rst_n | (head_select == head));
    for (genvar index = 0; index < 2; index++) begin : g_copy
        compare_copy: assert property (@(posedge clk) !rst_n | ~entry_full[index] | entry_fresh[index] |
                                       (compare_line[index] == entry_line[index]));
        fresh_not_read: assert property (@(posedge clk) !rst_n | ~entry_fresh[index] | ~head_grant |
                                         (head_select != index[0]));
    end

endmodule
