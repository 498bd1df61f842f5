// Hold-off counter that starts the crossings of one clock domain after its reset.
module ring_start #(
    parameter int COUNT_BITS = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic started
);

    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (!started) begin
            count <= count + 1'b1;
        end
    end

    assign started = &count;

endmodule
