// SEC-DED (72,64) syndrome of one stored word.
module ecc_check (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [7:0]  syndrome
);

    logic [7:0] expected;

    ecc_encode u_encode (
        .data  (data),
        .check (expected)
    );

    assign syndrome = expected ^ check;

endmodule
