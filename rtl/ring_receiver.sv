// Receiving side of a four-phase request/acknowledge word crossing.
module ring_receiver #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             request,       // from the sending domain
    input  logic [WIDTH-1:0] held_word,     // from the sending domain, stable while request is high
    output logic             acknowledge,
    output logic [WIDTH-1:0] word,
    output logic             updated,       // first cycle of a newly taken word
    input  logic             started
);

    logic request_sync;
    logic capture;

    // REQUEST SYNCHRONIZER
    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // CAPTURE
    assign capture = started & request_sync & ~acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            updated <= 1'b0;
            word <= RESET_VALUE;
        end else begin
            acknowledge <= started & request_sync;
            updated <= capture;
            if (capture) begin
                word <= held_word;
            end
        end
    end

endmodule
