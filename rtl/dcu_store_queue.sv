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
    logic               head;

    logic               accept;
    logic [1:0]         count;
    logic [1:0]         count_after_grant;
    logic [1:0]         count_next;
    logic               head_after_grant;
    logic               tail;
    logic               tail_present;
    logic               merge;
    logic               insert;
    logic               insert_entry;
    logic [1:0]         entry_write;
    logic [1:0]         entry_insert;

    // QUEUE STATE
    assign accept = st_valid & st_ready;
    assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    assign count_after_grant = count - {1'b0, head_grant};
    assign head_after_grant = head ^ head_grant;
    assign tail = head_after_grant ^ (count_after_grant == 2'd2);
    assign tail_present = (count_after_grant != 2'd0);

    // A store joins the tail entry when it writes the same line and that entry is not
    // starting its lookup. Ready guarantees a free entry otherwise. A store without
    // byte enables is taken and dropped.
    assign merge = accept & (|st_be) & tail_present & (entry_line[tail] == st_line);
    assign insert = accept & (|st_be) & ~merge;
    assign insert_entry = head_after_grant ^ (count_after_grant == 2'd1);
    assign count_next = count_after_grant + {1'b0, insert};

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
            st_ready <= accept_enable & (count_next <= 2'd1);
        end
    end

    // ENTRY DATA
    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic [27:0]  line;
        logic [15:0]  byte_enable;
        logic [127:0] data;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
            line <= st_line;
            byte_enable <= entry_insert[index] ? st_be : (byte_enable | st_be);
            for (int byte_index = 0; byte_index < 16; byte_index++) begin
                if (st_be[byte_index] | entry_insert[index]) begin
                    data[byte_index*8 +: 8] <= st_data[byte_index*8 +: 8];
                end
            end
        end

        assign entry_line[index] = line;
        assign entry_be[index] = byte_enable;
        assign entry_data[index] = data;
    end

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
