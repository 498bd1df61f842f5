// Error events of one cycle, registered and counted for the ring node's logs.
module dcu_events (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  corrected,
    input  logic [3:0]  uncorrectable,
    input  logic [3:0][27:0] uncorrectable_line,
    input  logic [27:0] store_held_line,        // line of the store event of the last cycle
    input  logic [2:0]  parity,

    output logic [1:0]  event_corrected,
    output logic [1:0]  event_uncorrectable,
    output logic [1:0]  event_parity,
    output logic        event_first_valid,
    output logic [27:0] event_first_addr
);

    logic [1:0]  corrected_loads;
    logic [1:0]  corrected_late;
    logic [1:0]  uncorrectable_loads;
    logic [1:0]  uncorrectable_late;
    logic [27:0] first_line;
    logic        first_from_store;

    function automatic logic [1:0] saturated_count(input logic [4:0] events);
        logic [2:0] total;
        total = 3'd0;
        for (int index = 0; index < 5; index++) begin
            total += {2'b00, events[index]};
        end
        saturated_count = (total > 3'd3) ? 2'd3 : total[1:0];
    endfunction

    function automatic logic [1:0] saturated_sum(input logic [1:0] count, input logic [1:0] events);
        logic [2:0] total;
        total = {1'b0, count} + {2'b00, events[0]} + {2'b00, events[1]};
        saturated_sum = (total > 3'd3) ? 2'd3 : total[1:0];
    endfunction

    // EVENTS OF THE LAST CYCLE
    // The store's decode and the eviction handshake arrive late in the cycle, so their events
    // are registered as they come and added behind the flops. The loads' events come from flops
    // and are summed ahead of them, which keeps the sum short for the counters that follow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_loads <= 2'd0;
            corrected_late <= 2'b00;
            uncorrectable_loads <= 2'd0;
            uncorrectable_late <= 2'b00;
            event_parity <= 2'd0;
        end else begin
            corrected_loads <= {1'b0, corrected[0]} + {1'b0, corrected[1]};
            corrected_late <= corrected[3:2];
            uncorrectable_loads <= {1'b0, uncorrectable[0]} + {1'b0, uncorrectable[1]};
            uncorrectable_late <= uncorrectable[3:2];
            event_parity <= saturated_count({2'b00, parity});
        end
    end

    assign event_corrected = saturated_sum(corrected_loads, corrected_late);
    assign event_uncorrectable = saturated_sum(uncorrectable_loads, uncorrectable_late);
    assign event_first_valid = (uncorrectable_loads != 2'd0) | (|uncorrectable_late);

    // FIRST ADDRESS
    // Load 0 comes first, then load 1, the store lookup and the eviction. The store's line is
    // not registered here: its event comes with its move to the pending store write, which holds
    // the line in the next cycle.
    always_ff @(posedge clk) begin
        first_line <= uncorrectable[0] ? uncorrectable_line[0] :
                      uncorrectable[1] ? uncorrectable_line[1] : uncorrectable_line[3];
    end

    assign first_from_store = uncorrectable_late[0] & (uncorrectable_loads == 2'd0);
    assign event_first_addr = first_from_store ? store_held_line : first_line;

    // The pending store write must hold the line of the store event of the cycle before
    store_line_held: assert property (@(posedge clk) !rst_n | ~$past(uncorrectable[2]) |
                                      (store_held_line == $past(uncorrectable_line[2])));

endmodule
