// Load aligner: rotates the 32-byte window of both banks' lines and zeroes the bytes past the size.
module dcu_aligner (
    input  logic [1:0][127:0] bank_view,
    input  logic              first_bank,
    input  logic [3:0]        offset,
    input  logic [15:0]       size_mask,
    output logic [127:0]      data
);

    logic [1:0][255:0] doubled;
    logic [1:0][127:0] rotated;
    logic [15:0]       second_line;
    logic [15:0]       odd_bank;

    // Each line is rotated on its own, and every byte then picks its bank. This keeps the bank
    // choice to one 2:1 select per byte, rather than a select of the whole 256-bit window.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            doubled[bank] = {bank_view[bank], bank_view[bank]} >> {offset, 3'b000};
            rotated[bank] = doubled[bank][127:0];
        end
        for (int index = 0; index < 16; index++) begin
            second_line[index] = ({1'b0, offset} + 5'(index)) > 5'd15;
            odd_bank[index] = second_line[index] ^ first_bank;
            data[index*8 +: 8] = size_mask[index] ? rotated[odd_bank[index]][index*8 +: 8] : 8'h00;
        end
    end

endmodule
