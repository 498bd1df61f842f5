// Replacement state: one flop per set and bank naming the way to replace next.
module dcu_lru (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           init_active,
    input  logic [7:0]     init_set,

    input  logic [1:0]     hit_update,
    input  logic [1:0][7:0] hit_set,
    input  logic [1:0]     hit_next_way,

    input  logic           fill_update,
    input  logic           fill_bank,
    input  logic [7:0]     fill_set,
    input  logic           fill_way,

    input  logic           read_load,
    input  logic           read_bank,
    input  logic [7:0]     read_set,
    output logic           read_way
);

    logic [1:0][255:0] replace_way;
    logic [1:0]        held_valid;
    logic [1:0][7:0]   held_set;
    logic [1:0]        held_way;
    logic              read_bank_held;
    logic [7:0]        read_set_held;
    logic [511:0]      all_ways;
    logic [3:0]        read_low;
    logic [15:0]       column;
    logic [15:0]       read_column;
    logic [1:0][15:0]  fill_set_high;   // fill write's bank and set, decoded when the buffer is taken
    logic [15:0]       fill_set_low;

    // HIT UPDATES
    // A hit is applied a cycle late, so that the tag compare ends at these flops rather than
    // fanning out to every set. A fill or initialization of the same set in the hit's own cycle
    // wins, as it would have in that cycle.
    // The set and way are reset only so that synthesis does not share the set with the lookup's
    // own ALN register, which has the same input and many other loads.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 2'b00;
            held_set <= '0;
            held_way <= 2'b00;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                held_valid[bank] <= hit_update[bank] &
                                    ~(init_active & (init_set == hit_set[bank])) &
                                    ~(fill_update & (fill_bank == bank[0]) & (fill_set == hit_set[bank]));
            end
            held_set <= hit_set;
            held_way <= hit_next_way;
        end
    end

    // FILL SET
    // A fill write goes to the set that the read port took with the buffer, because the fill
    // path runs one operation at a time. That set is decoded as it is taken, so the fill write
    // reaches the 512 bits from 48 one-hot flops rather than from the set's eight bits.
    always_ff @(posedge clk) begin
        if (read_load) begin
            for (int bank = 0; bank < 2; bank++) begin
                for (int high = 0; high < 16; high++) begin
                    fill_set_high[bank][high] <= (read_bank == bank[0]) & (read_set[7:4] == high[3:0]);
                end
            end
            for (int low = 0; low < 16; low++) begin
                fill_set_low[low] <= (read_set[3:0] == low[3:0]);
            end
        end
    end

    fill_set_decoded: assert property (@(posedge clk) !rst_n | ~fill_update |
                                       ((fill_set_high == (32'h1 << {fill_bank, fill_set[7:4]})) &
                                        (fill_set_low == (16'h1 << fill_set[3:0]))));

    // The tag initializer clears these, so they carry no reset
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int set = 0; set < 256; set++) begin
                if (init_active & (init_set == set[7:0])) begin
                    replace_way[bank][set] <= 1'b0;
                end else if (fill_update & fill_set_high[bank][set / 16] & fill_set_low[set % 16]) begin
                    replace_way[bank][set] <= ~fill_way;
                end else if (held_valid[bank] & (held_set[bank] == set[7:0])) begin
                    replace_way[bank][set] <= held_way[bank];
                end
            end
        end
    end

    // READ PORT
    // The set is registered as the fill path takes a buffer. In the next cycle the 16 bits that
    // share its bank and low index are registered, and in the cycle after that one of them is
    // read_way. Hits are applied a cycle late, so the bits registered are those that stood when
    // the buffer was taken.
    always_ff @(posedge clk) begin
        if (read_load) begin
            read_bank_held <= read_bank;
            read_set_held <= read_set;
        end
    end

    assign all_ways = {replace_way[1], replace_way[0]};
    assign read_low = read_set_held[3:0];

    always_comb begin
        for (int high = 0; high < 16; high++) begin
            column[high] = all_ways[{read_bank_held, high[3:0], read_low}];
        end
    end

    always_ff @(posedge clk) begin
        read_column <= column;
    end

    assign read_way = read_column[read_set_held[7:4]];

endmodule
