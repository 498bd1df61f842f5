// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic released;

    sync_cell u_release (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (released)
    );

    // Scan needs the reset under direct control of the pin
    assign rst_sync_n = test_mode ? rst_n : released;

endmodule
