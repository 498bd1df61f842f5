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
    output logic            head_request_next,
    output logic            head_bank_next,

    // NEXT CYCLE'S RESERVATION AND SET HAZARDS
    input  logic            reserve_valid_next,
    input  logic [3:0]      stage_next_valid,  // RAM, SEL, ALN, MRG
    input  logic [3:0][8:0] stage_next_index,
    input  logic            lock_valid_next,
    input  logic [8:0]      lock_next_index,

    // OLDER STORES FOR THE LOAD OVERLAP CHECK
    output logic [1:0]      older_valid,
    output logic [1:0][27:0] older_line,
    output logic [1:0][15:0] older_be,
    output logic            empty
);

    logic [1:0]         entry_valid;
    logic [1:0]         entry_fresh;
    logic [1:0][27:0]   entry_line;
    logic [1:0][15:0]   entry_be;
    logic [1:0][127:0]  entry_data;
    logic [1:0]         entry_clock;
    logic [1:0]         entry_open;
    logic               head;

    logic               accept;
    logic [1:0]         count;
    logic [1:0]         count_after_grant;
    logic               head_after_grant;
    logic               tail;
    logic [1:0]         line_equal;
    logic               merge_possible;
    logic               tail_equal;
    logic               ready_next;
    logic               merge_held;
    logic               merge_granted;
    logic               merge;
    logic               insert;
    logic               insert_entry;
    logic [1:0]         entry_write;
    logic [1:0]         entry_insert;
    logic               head_kept;
    logic [8:0]         head_next_index;
    logic               head_blocked_next;

    // QUEUE STATE
    assign accept = st_valid & st_ready;
    assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    assign count_after_grant = count - {1'b0, head_grant};
    assign head_after_grant = head ^ head_grant;
    assign tail = head_grant ? ~head : (head ^ (count == 2'd2));

    // A store joins the tail entry when it writes the same line and that entry is not
    // starting its lookup. Ready guarantees a free entry otherwise. A store without
    // byte enables is taken and dropped. Both entries are compared with the new line at
    // once, so the grant, which settles late in the cycle, only picks the result.
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            line_equal[index] = (entry_line[index] == st_line);
        end
    end

    assign merge_held = (count != 2'd0) & line_equal[head ^ (count == 2'd2)];
    assign merge_granted = (count == 2'd2) & line_equal[~head];
    assign merge = accept & (|st_be) & (head_grant ? merge_granted : merge_held);
    assign insert = accept & (|st_be) & ~merge;
    assign insert_entry = head_after_grant ^ (count_after_grant == 2'd1);

    // READY
    // Ready stays high with at most one entry left after this cycle. The line compare of
    // the store port is kept to the last gates of that decision.
    assign tail_equal = line_equal[tail];
    assign ready_next = accept_enable &
                        ((count_after_grant == 2'd0) |
                         ((count_after_grant == 2'd1) & (~accept | ~(|st_be) | tail_equal)));

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            entry_insert[index] = insert & (insert_entry == index[0]);
            entry_write[index] = entry_insert[index] | (merge & (tail == index[0]));
        end
    end

    // An entry inserted at the last edge holds only a store of the cycle before, which
    // is ordered after the loads accepted in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_fresh <= 2'b00;
            head <= 1'b0;
            st_ready <= 1'b0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (entry_write[index]) begin
                    entry_valid[index] <= 1'b1;
                end else if (head_grant & (head == index[0])) begin
                    entry_valid[index] <= 1'b0;
                end
            end
            entry_fresh <= entry_insert;
            head <= head_after_grant;
            st_ready <= ready_next;
        end
    end

    // ENTRY DATA
    // The store port arrives too late for a clock gate, so each gate opens from registers
    // alone for an entry that a store could insert into or merge into, and the entry's
    // flops take the store under their own write enable.
    assign merge_possible = head_grant ? (count == 2'd2) : (count != 2'd0);

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            entry_open[index] = st_ready & ((insert_entry == index[0]) | (merge_possible & (tail == index[0])));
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

        // Bytes outside the byte enables are never read, so an insert writes only the
        // enabled bytes, like a merge. This keeps the merge decision off the data inputs.
        always_ff @(posedge entry_clock[index]) begin
            if (entry_write[index]) begin
                line <= st_line;
                byte_enable <= entry_insert[index] ? st_be : (byte_enable | st_be);
            end
            for (int byte_index = 0; byte_index < 16; byte_index++) begin
                if (entry_write[index] & st_be[byte_index]) begin
                    data[byte_index*8 +: 8] <= st_data[byte_index*8 +: 8];
                end
            end
        end

        assign entry_line[index] = line;
        assign entry_be[index] = byte_enable;
        assign entry_data[index] = data;
    end

    // LOOKUP REQUEST
    // The head asks for a lookup when it holds a reserved buffer and no store of its set is
    // between RAM and MRG, nor the fill path on that set. The request is given for the next
    // cycle, from the next head, stages and lock, so that arbitration can register its
    // outcome. A store that enters an empty queue gets its reservation a cycle later at the
    // earliest, so only an entry that stays can ask, and the store port is kept off this path.
    assign head_kept = entry_valid[head_after_grant];
    assign head_next_index = entry_line[head_after_grant][8:0];

    always_comb begin
        head_blocked_next = lock_valid_next & (lock_next_index == head_next_index);
        for (int stage = 0; stage < 4; stage++) begin
            head_blocked_next |= stage_next_valid[stage] & (stage_next_index[stage] == head_next_index);
        end
    end

    assign head_request_next = head_kept & reserve_valid_next & ~head_blocked_next;
    assign head_bank_next = head_next_index[0];

    // OUTPUTS
    assign head_valid = entry_valid[head];
    assign head_line = entry_line[head];
    assign head_be = entry_be[head];
    assign head_data = entry_data[head];

    assign older_valid = entry_valid & ~entry_fresh;
    assign older_line = entry_line;
    assign older_be = entry_be;
    assign empty = ~(|entry_valid);

endmodule
