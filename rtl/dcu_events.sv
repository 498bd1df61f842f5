// Error events of one cycle, counted and registered for the ring node's logs.
module dcu_events (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  corrected,
    input  logic [3:0]  uncorrectable,
    input  logic        eviction_free,          // eviction events count only with this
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
    logic [1:0]  uncorrectable_loads;
    logic [1:0]  corrected_held;            // loads and store
    logic [1:0]  uncorrectable_held;
    logic        first_valid;
    logic        eviction_corrected;
    logic        eviction_uncorrectable;
    logic [27:0] first_line;
    logic        first_from_store;

    function automatic logic [1:0] saturated_count(input logic [1:0] count, input logic [1:0] events);
        logic [2:0] total;
        total = {1'b0, count} + {2'b00, events[0]} + {2'b00, events[1]};
        saturated_count = (total > 3'd3) ? 2'd3 : total[1:0];
    endfunction

    // COUNTS
    // The eviction's events wait for the port's ready from the south edge, so they are
    // registered on their own and added to the lookups' count after the registers. The error
    // log takes that sum as the last select of its counters.
    assign corrected_loads = {1'b0, corrected[0]} + {1'b0, corrected[1]};
    assign uncorrectable_loads = {1'b0, uncorrectable[0]} + {1'b0, uncorrectable[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_held <= 2'd0;
            uncorrectable_held <= 2'd0;
            event_parity <= 2'd0;
            first_valid <= 1'b0;
            first_from_store <= 1'b0;
            eviction_corrected <= 1'b0;
            eviction_uncorrectable <= 1'b0;
        end else begin
            corrected_held <= saturated_count(corrected_loads, {1'b0, corrected[2]});
            uncorrectable_held <= saturated_count(uncorrectable_loads, {1'b0, uncorrectable[2]});
            event_parity <= saturated_count({1'b0, parity[0]} + {1'b0, parity[1]}, {1'b0, parity[2]});
            first_valid <= (uncorrectable_loads != 2'd0) | uncorrectable[2];
            first_from_store <= uncorrectable[2] & ~uncorrectable[1] & ~uncorrectable[0];
            eviction_corrected <= corrected[3] & eviction_free;
            eviction_uncorrectable <= uncorrectable[3] & eviction_free;
        end
    end

    assign event_corrected = saturated_count(corrected_held, {1'b0, eviction_corrected});
    assign event_uncorrectable = saturated_count(uncorrectable_held, {1'b0, eviction_uncorrectable});
    assign event_first_valid = first_valid | eviction_uncorrectable;

    // FIRST ADDRESS
    // Load 0 comes first, then load 1, the store lookup and the eviction. Only the choice of the
    // store is registered, not its line, because the store's event comes with its move to the
    // pending store write, which holds the line in the next cycle.
    always_ff @(posedge clk) begin
        first_line <= uncorrectable[0] ? uncorrectable_line[0] :
                      uncorrectable[1] ? uncorrectable_line[1] : uncorrectable_line[3];
    end

    assign event_first_addr = first_from_store ? store_held_line : first_line;

    // The pending store write must hold the line of the store event of the cycle before
    store_line_held: assert property (@(posedge clk) !rst_n | ~$past(uncorrectable[2]) |
                                      (store_held_line == $past(uncorrectable_line[2])));

endmodule
