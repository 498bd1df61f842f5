// One bank's macros with their DOUT capture flops, tag check and per-way check codes.
module dcu_bank
    import dcu_pkg::*;
(
    input  logic         clk,

    // ARB STAGE ACCESS
    input  logic [7:0]   addr,
    input  logic         read,
    input  logic         tag_write,
    input  logic [47:0]  tag_write_data,
    input  logic [47:0]  tag_write_mask,
    input  logic [1:0]   way_write,
    input  logic [127:0] line_write_data,
    input  logic [15:0]  ecc_write_data,

    // MEMORY TEST
    input  logic         bist_enable,
    input  logic [6:0]   bist_select,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [63:0]  bist_write_mask,

    // RAM STAGE
    input  logic [18:0]  ram_tag,

    // SEL STAGE
    input  logic         parity_enable,
    input  logic         force_way_valid,
    input  logic         force_way,
    input  logic         choose_victim,
    input  logic         replace_way,
    input  logic [1:0]   way_lock,
    output logic         victim_none,
    output logic [1:0]   hit,
    output logic [1:0]   parity_error,
    output logic [1:0][23:0] entry,
    output logic         selected_way,
    output logic         selected_dirty,
    output logic [1:0][127:0] way_data,
    output logic [1:0][15:0]  way_code,
    output logic [1:0][15:0]  way_check
);

    logic [63:0] dout_way0_low;
    logic [63:0] dout_way0_high;
    logic [63:0] dout_way1_low;
    logic [63:0] dout_way1_high;
    logic [47:0] dout_tag;
    logic [15:0] dout_ecc_way0;
    logic [15:0] dout_ecc_way1;

    logic [63:0] capture_way0_low;
    logic [63:0] capture_way0_high;
    logic [63:0] capture_way1_low;
    logic [63:0] capture_way1_high;
    logic [47:0] capture_tag;
    logic [15:0] capture_ecc_way0;
    logic [15:0] capture_ecc_way1;
    logic [18:0] compare_tag;

    logic [1:0]  replaceable;
    logic [1:0]  empty_way;
    logic        victim_way;

    // DATA MACROS
    sram_data u_data_way0_low (
        .clk             (clk),
        .enable          (read | way_write[0]),
        .write           (way_write[0]),
        .read            (read),
        .addr            (addr),
        .write_data      (line_write_data[63:0]),
        .write_mask      ({64{1'b1}}),
        .read_data       (dout_way0_low),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[0]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask)
    );

    sram_data u_data_way0_high (
        .clk             (clk),
        .enable          (read | way_write[0]),
        .write           (way_write[0]),
        .read            (read),
        .addr            (addr),
        .write_data      (line_write_data[127:64]),
        .write_mask      ({64{1'b1}}),
        .read_data       (dout_way0_high),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[1]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask)
    );

    sram_data u_data_way1_low (
        .clk             (clk),
        .enable          (read | way_write[1]),
        .write           (way_write[1]),
        .read            (read),
        .addr            (addr),
        .write_data      (line_write_data[63:0]),
        .write_mask      ({64{1'b1}}),
        .read_data       (dout_way1_low),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[2]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask)
    );

    sram_data u_data_way1_high (
        .clk             (clk),
        .enable          (read | way_write[1]),
        .write           (way_write[1]),
        .read            (read),
        .addr            (addr),
        .write_data      (line_write_data[127:64]),
        .write_mask      ({64{1'b1}}),
        .read_data       (dout_way1_high),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[3]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask)
    );

    // TAG AND ECC MACROS
    sram_tag u_tag (
        .clk             (clk),
        .enable          (read | tag_write),
        .write           (tag_write),
        .read            (read),
        .addr            (addr),
        .write_data      (tag_write_data),
        .write_mask      (tag_write_mask),
        .read_data       (dout_tag),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[4]),
        .bist_write      (bist_write),
        .bist_read       (bist_read)
    );

    sram_ecc u_ecc_way0 (
        .clk             (clk),
        .enable          (read | way_write[0]),
        .write           (way_write[0]),
        .read            (read),
        .addr            (addr),
        .write_data      (ecc_write_data),
        .write_mask      ({16{1'b1}}),
        .read_data       (dout_ecc_way0),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[5]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask[15:0])
    );

    sram_ecc u_ecc_way1 (
        .clk             (clk),
        .enable          (read | way_write[1]),
        .write           (way_write[1]),
        .read            (read),
        .addr            (addr),
        .write_data      (ecc_write_data),
        .write_mask      ({16{1'b1}}),
        .read_data       (dout_ecc_way1),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[6]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask[15:0])
    );

    // DOUT CAPTURE
    // DOUT arrives late in the cycle, so these flops take it with no logic in front.
    // The macro holds DOUT between reads, so capturing every cycle needs no enable.
    always_ff @(posedge clk) begin
        capture_way0_low <= dout_way0_low;
        capture_way0_high <= dout_way0_high;
        capture_way1_low <= dout_way1_low;
        capture_way1_high <= dout_way1_high;
        capture_tag <= dout_tag;
        capture_ecc_way0 <= dout_ecc_way0;
        capture_ecc_way1 <= dout_ecc_way1;
    end

    // TAG CHECK
    // The lookup's tag is copied here a stage early, so that the compare starts from flops in
    // channel T. The bank stays a module through mapping, which keeps this copy apart from the
    // lookup's own line register.
    always_ff @(posedge clk) begin
        compare_tag <= ram_tag;
    end

    assign entry[0] = capture_tag[23:0];
    assign entry[1] = capture_tag[47:24];

    always_comb begin
        for (int way = 0; way < 2; way++) begin
            parity_error[way] = parity_enable & entry_parity_bad(entry[way]);
            hit[way] = entry[way][19] & ~parity_error[way] & (entry[way][18:0] == compare_tag);
        end
    end

    // VICTIM CHOICE
    // An empty replaceable way first, way 0 before way 1, then the LRU way, then the other.
    // Locked, marked and parity-failing ways are never replaced.
    always_comb begin
        for (int way = 0; way < 2; way++) begin
            replaceable[way] = ~way_lock[way] & ~parity_error[way] & ~(~entry[way][19] & entry[way][20]);
            empty_way[way] = replaceable[way] & ~entry[way][19] & ~entry[way][20];
        end
    end

    always_comb begin
        if (empty_way[0]) begin
            victim_way = 1'b0;
        end else if (empty_way[1]) begin
            victim_way = 1'b1;
        end else if (replaceable[replace_way]) begin
            victim_way = replace_way;
        end else begin
            victim_way = ~replace_way;
        end
    end

    assign victim_none = ~(|replaceable);

    // WAY SELECT
    // Only the selected way and its dirty bit are made here. Both ways' lines go to the lookup
    // as captured, and the lookup picks one after its SEL registers.
    assign selected_way = choose_victim ? victim_way : (force_way_valid ? force_way : ~hit[0]);
    assign selected_dirty = entry[selected_way][20];

    assign way_data[0] = {capture_way0_high, capture_way0_low};
    assign way_data[1] = {capture_way1_high, capture_way1_low};

    // CHECK CODES
    // Each word's code is made beside its captures, and the lookup adds the stored check bits.
    // The syndrome is not finished here, since that would bring the codes from channels A and
    // B to channel T before they go north.
    ecc_encode u_code_way0_low (
        .data  (capture_way0_low),
        .check (way_code[0][7:0])
    );

    ecc_encode u_code_way0_high (
        .data  (capture_way0_high),
        .check (way_code[0][15:8])
    );

    ecc_encode u_code_way1_low (
        .data  (capture_way1_low),
        .check (way_code[1][7:0])
    );

    ecc_encode u_code_way1_high (
        .data  (capture_way1_high),
        .check (way_code[1][15:8])
    );

    assign way_check[0] = capture_ecc_way0;
    assign way_check[1] = capture_ecc_way1;

endmodule
