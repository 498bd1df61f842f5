// Error events of one cycle, counted and registered for the ring node's logs.
module dcu_events (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  corrected,
    input  logic [3:0]  uncorrectable,
    input  logic [3:0][27:0] uncorrectable_line,
    input  logic [2:0]  parity,

    output logic [1:0]  event_corrected,
    output logic [1:0]  event_uncorrectable,
    output logic [1:0]  event_parity,
    output logic        event_first_valid,
    output logic [27:0] event_first_addr
);

    function automatic logic [1:0] saturated_count(input logic [4:0] events);
        logic [2:0] total;
        total = 3'd0;
        for (int index = 0; index < 5; index++) begin
            total += {2'b00, events[index]};
        end
        saturated_count = (total > 3'd3) ? 2'd3 : total[1:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_corrected <= 2'd0;
            event_uncorrectable <= 2'd0;
            event_parity <= 2'd0;
            event_first_valid <= 1'b0;
        end else begin
            event_corrected <= saturated_count({1'b0, corrected});
            event_uncorrectable <= saturated_count({1'b0, uncorrectable});
            event_parity <= saturated_count({2'b00, parity});
            event_first_valid <= |uncorrectable;
        end
    end

    always_ff @(posedge clk) begin
        event_first_addr <= uncorrectable_line[3];
        for (int index = 2; index >= 0; index--) begin
            if (uncorrectable[index]) begin
                event_first_addr <= uncorrectable_line[index];
            end
        end
    end

endmodule
