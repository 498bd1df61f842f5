// Replacement state: one flop per set and bank naming the way to replace next.
module dcu_lru (
    input  logic           clk,

    input  logic           init_active,
    input  logic [7:0]     init_set,

    input  logic [1:0]     hit_update,
    input  logic [1:0][7:0] hit_set,
    input  logic [1:0]     hit_next_way,

    input  logic           fill_update,
    input  logic           fill_bank,
    input  logic [7:0]     fill_set,
    input  logic           fill_way,

    input  logic           read_bank,
    input  logic [7:0]     read_set,
    output logic           read_way
);

    logic [1:0][255:0] replace_way;

    // The tag initializer clears these, so they carry no reset
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int set = 0; set < 256; set++) begin
                if (init_active & (init_set == set[7:0])) begin
                    replace_way[bank][set] <= 1'b0;
                end else if (fill_update & (fill_bank == bank[0]) & (fill_set == set[7:0])) begin
                    replace_way[bank][set] <= ~fill_way;
                end else if (hit_update[bank] & (hit_set[bank] == set[7:0])) begin
                    replace_way[bank][set] <= hit_next_way[bank];
                end
            end
        end
    end

    assign read_way = replace_way[read_bank][read_set];

endmodule
