// Sending side of a four-phase request/acknowledge word crossing.
module ring_sender #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] word,
    output logic             load,          // word is taken at this edge
    output logic             request,
    output logic [WIDTH-1:0] held_word,
    input  logic             acknowledge,   // from the receiving domain
    input  logic             started
);

    logic             acknowledge_sync;

    // ACKNOWLEDGE SYNCHRONIZER
    sync_cell u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // REQUEST
    assign load = started & ~request & ~acknowledge_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else if (load) begin
            request <= 1'b1;
        end else if (acknowledge_sync) begin
            request <= 1'b0;
        end
    end

    // HELD WORD
    // No reset, so that a reset of this side never changes the word under a capture in progress.
    always_ff @(posedge clk) begin
        if (load) begin
            held_word <= word;
        end
    end

endmodule
