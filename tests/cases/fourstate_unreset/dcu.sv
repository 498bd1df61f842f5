// Load port whose ready flop has no reset, so ld0_ready stays unknown.
module dcu (
    input  logic clk,
    input  logic rst_n,
    input  logic ring_clk,
    input  logic ring_rst_n,
    input  logic ld0_valid,
    output logic ld0_ready,
    output logic ring_out_valid
);

    logic ready_hold;

    always_ff @(posedge clk) begin
        ready_hold <= ready_hold | ld0_valid;
    end

    assign ld0_ready = ready_hold;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ld0_valid;
        end
    end

endmodule
