// Saturating error counters and the first uncorrectable line address.
module error_log (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [1:0]  event_corrected,
    input  logic [1:0]  event_uncorrectable,
    input  logic [1:0]  event_parity,
    input  logic        event_first_valid,
    input  logic [31:4] event_first_addr,
    output logic [15:0] corrected_count,
    output logic [15:0] uncorrectable_count,
    output logic [15:0] parity_count,
    output logic        first_valid,
    output logic [31:4] first_addr
);

    // A clear takes effect ahead of the events of its own cycle, which are then counted. The
    // ECC counts take the eviction's event after the event registers, so every count's sums are
    // formed from the count alone, the increment picks one and the clear picks last.
    function automatic logic [15:0] next_count(input logic [15:0] count, input logic [1:0] increment, input logic restart);
        logic [16:0] sum;
        logic [3:0][15:0] saturated;
        for (int step = 0; step < 4; step++) begin
            sum = {1'b0, count} + 17'(step);
            saturated[step] = sum[16] ? 16'hffff : sum[15:0];
        end
        next_count = restart ? {14'h0000, increment} : saturated[increment];
    endfunction

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_count <= 16'h0000;
            uncorrectable_count <= 16'h0000;
            parity_count <= 16'h0000;
        end else begin
            corrected_count <= next_count(corrected_count, event_corrected, clear);
            uncorrectable_count <= next_count(uncorrectable_count, event_uncorrectable, clear);
            parity_count <= next_count(parity_count, event_parity, clear);
        end
    end

    // FIRST UNCORRECTABLE ADDRESS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_addr <= '0;
        end else if (event_first_valid && (clear || !first_valid)) begin
            first_valid <= 1'b1;
            first_addr <= event_first_addr;
        end else if (clear) begin
            first_valid <= 1'b0;
            first_addr <= '0;
        end
    end

endmodule
