// SEC-DED (72,64) syndrome decoder giving the data bit to flip and the error class.
module ecc_decode
    import dcu_pkg::*;
(
    input  logic [7:0]  syndrome,
    output logic [63:0] flip,
    output logic        correctable,
    output logic        uncorrectable
);

    logic check_bit_error;

    always_comb begin
        for (int column = 0; column < 64; column++) begin
            flip[column] = (syndrome == ECC_COLUMNS[column]);
        end
    end

    // A single flipped check bit leaves the data intact
    always_comb begin
        check_bit_error = 1'b0;
        for (int row = 0; row < 8; row++) begin
            check_bit_error |= (syndrome == (8'h01 << row));
        end
    end

    assign correctable = check_bit_error | (|flip);
    assign uncorrectable = (|syndrome) & ~correctable;

endmodule
