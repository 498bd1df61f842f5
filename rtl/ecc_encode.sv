// SEC-DED (72,64) check bits of one 64-bit word.
module ecc_encode
    import dcu_pkg::*;
(
    input  logic [63:0] data,
    output logic [7:0]  check
);

    always_comb begin
        for (int row = 0; row < 8; row++) begin
            check[row] = ^(data & ECC_ROWS[row]);
        end
    end

endmodule
