// Load aligner: rotates the 32-byte window of both banks' lines and zeroes the bytes past the size.
module dcu_aligner (
    input  logic [1:0][127:0] bank_view,
    input  logic              first_bank,
    input  logic [3:0]        offset,
    input  logic [15:0]       size_mask,
    output logic [127:0]      data
);

    logic [255:0] window;
    logic [255:0] rotated;

    assign window = first_bank ? {bank_view[0], bank_view[1]} : {bank_view[1], bank_view[0]};
    assign rotated = window >> {offset, 3'b000};

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            data[index*8 +: 8] = size_mask[index] ? rotated[index*8 +: 8] : 8'h00;
        end
    end

endmodule
