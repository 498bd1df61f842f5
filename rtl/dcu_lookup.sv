// One bank's access pipeline from RAM to ALN with the pending-store bypass and LFB match.
module dcu_lookup #(
    parameter int LFB_COUNT = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 ecc_enable,

    // ARB STAGE
    input  logic                 read_load0,
    input  logic                 read_load1,
    input  logic                 read_store,
    input  logic                 read_engine,
    input  logic [27:0]          access_line,
    input  logic                 access_way,
    input  logic                 access_choose,

    // LINE-FILL BUFFERS
    input  logic [LFB_COUNT-1:0] lfb_live,
    input  logic [LFB_COUNT-1:0][27:0] lfb_line,
    input  logic [LFB_COUNT-1:0][127:0] lfb_data,
    output logic [LFB_COUNT-1:0] lfb_referenced,

    // PENDING STORE WRITE AND MERGE STAGE
    input  logic                 psw_valid,
    input  logic [27:0]          psw_line,
    input  logic [127:0]         psw_data,
    input  logic [1:0]           psw_poison,
    input  logic                 merge_to_psw,
    input  logic [27:0]          merge_line,

    // RAM AND SEL STAGES, TO AND FROM THE BANK
    output logic [18:0]          ram_tag,
    output logic [27:0]          sel_line,
    output logic                 force_way_valid,
    output logic                 force_way,
    output logic                 choose_victim,
    input  logic                 victim_none,
    input  logic [1:0]           hit,
    input  logic [1:0]           parity_error,
    input  logic [1:0][23:0]     entry,
    input  logic                 selected_way,
    input  logic                 selected_dirty,
    input  logic [1:0][127:0]    way_data,
    input  logic [1:0][15:0]     way_code,
    input  logic [1:0][15:0]     way_check,
    output logic                 lru_update,
    output logic [7:0]           lru_set,
    output logic                 lru_way,

    // ALN STAGE
    output logic                 aln_load0,
    output logic                 aln_load1,
    output logic                 aln_store,
    output logic                 aln_engine,
    output logic [27:0]          aln_line,
    output logic                 aln_hit,
    output logic                 aln_way,
    output logic                 aln_victim_none,
    output logic                 aln_dirty,
    output logic [1:0][23:0]     aln_entry,
    output logic [1:0]           aln_parity_error,
    output logic [LFB_COUNT-1:0] aln_lfb_hit,
    output logic                 aln_lfb_any,
    output logic [127:0]         view_data,
    output logic [15:0]          view_syndrome,
    output logic [1:0]           view_correctable,
    output logic [1:0]           view_uncorrectable,
    output logic [127:0]         victim_data,
    output logic [15:0]          victim_syndrome,

    // MEMORY-TEST READ
    input  logic [6:0]           capture_select_next,
    output logic [63:0]          bist_read_data
);

    logic                 ram_load0;
    logic                 ram_load1;
    logic                 ram_store;
    logic                 ram_engine;
    logic [27:0]          ram_line;
    logic                 ram_way;
    logic                 ram_choose;
    logic                 ram_lookup;
    logic [LFB_COUNT-1:0] ram_lfb_match;
    logic                 ram_psw_match;
    logic                 ram_merge_match;

    logic                 sel_load0;
    logic                 sel_load1;
    logic                 sel_store;
    logic                 sel_engine;
    logic                 sel_way;
    logic                 sel_choose;
    logic                 sel_lookup;
    logic [LFB_COUNT-1:0] sel_lfb_hit;
    logic                 sel_bypass;
    logic [127:0]         bypass_data;
    logic [1:0]           bypass_poison;
    logic                 sel_psw_match;
    logic                 sel_merge_match;
    logic                 sel_from_psw;
    logic                 sel_array;
    logic [127:0]         sel_way0_data;
    logic [1:0]           sel_way0_poison;
    logic                 bypass_clock;
    logic                 line_clock;

    logic                 aln_lookup;
    logic                 aln_psw;
    logic                 aln_dirty_entry;
    logic [1:0][127:0]    bank_line_data;      // way 0 holds a pending store line
    logic [1:0]           line_poison;         // poisoned words of a pending store line in the view
    logic [1:0][15:0]     bank_syndrome;
    logic [LFB_COUNT-1:0] view_lfb;            // view selects, one-hot with aln_psw
    logic [1:0]           view_way;
    logic [LFB_COUNT+2:0] view_next;           // {psw, buffers, ways}
    logic [LFB_COUNT+2:0] copy_clock;          // copies of the view selects
    logic [LFB_COUNT+2:0] copy_gated;
    logic [LFB_COUNT+2:0] copy_enabled;
    logic [3:0]           psw_select;          // per quarter of the line
    logic [3:0][LFB_COUNT-1:0] lfb_select;
    logic [3:0][1:0]      way_select;
    logic                 view_array;          // the view reads a way of the array
    logic                 check_way0;          // and that way is way 0
    logic                 victim_way;
    logic [6:0]           capture_select;
    logic [3:0]           capture_select_high;  // copy for bits 63:32 of the data words
    logic [1:0][1:0]      way_correctable;     // [way][word]
    logic [1:0][1:0]      way_uncorrectable;
    logic                 checked;
    logic [1:0]           view_poison;

    // RAM STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_load0 <= 1'b0;
            ram_load1 <= 1'b0;
            ram_store <= 1'b0;
            ram_engine <= 1'b0;
        end else begin
            ram_load0 <= read_load0;
            ram_load1 <= read_load1;
            ram_store <= read_store;
            ram_engine <= read_engine;
        end
    end

    always_ff @(posedge clk) begin
        ram_line <= access_line;
        ram_way <= access_way;
        ram_choose <= access_choose;
    end

    assign ram_lookup = ram_load0 | ram_load1 | ram_store;

    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            ram_lfb_match[index] = ram_lookup & lfb_live[index] & (lfb_line[index] == ram_line);
        end
    end

    assign ram_psw_match = ram_lookup & psw_valid & (psw_line == ram_line);

    // The pending store write of the next cycle is the merge stage's store of this one, so
    // the SEL stage's match is registered here and its select starts from a flop.
    assign ram_merge_match = ram_lookup & merge_to_psw & (merge_line == ram_line);

    assign ram_tag = ram_line[27:9];

    // SEL STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_load0 <= 1'b0;
            sel_load1 <= 1'b0;
            sel_store <= 1'b0;
            sel_engine <= 1'b0;
            sel_lfb_hit <= '0;
            sel_bypass <= 1'b0;
            sel_psw_match <= 1'b0;
        end else begin
            sel_load0 <= ram_load0;
            sel_load1 <= ram_load1;
            sel_store <= ram_store;
            sel_engine <= ram_engine;
            sel_lfb_hit <= ram_lfb_match;
            sel_bypass <= ram_psw_match;
            sel_psw_match <= ram_merge_match;
        end
    end

    always_ff @(posedge clk) begin
        sel_line <= ram_line;
        sel_way <= ram_way;
        sel_choose <= ram_choose;
    end

    // The pending store write is written at the end of this load's RAM cycle, after its
    // bank read, so its line is held here until SEL.
    clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (ram_psw_match),
        .test_enable (scan_en),
        .gated_clk   (bypass_clock)
    );

    always_ff @(posedge bypass_clock) begin
        bypass_data <= psw_data;
        bypass_poison <= psw_poison;
    end

    assign sel_lookup = sel_load0 | sel_load1 | sel_store;
    assign force_way_valid = sel_engine & ~sel_choose;
    assign force_way = sel_way;
    assign choose_victim = sel_engine & sel_choose;

    assign sel_merge_match = sel_lookup & merge_to_psw & (merge_line == sel_line);

    psw_match_ahead: assert property (@(posedge clk) !rst_n | (sel_psw_match == (sel_lookup & psw_valid & (psw_line == sel_line))));

    // A pending store line takes the place of way 0, and the view then reads way 0
    assign sel_from_psw = sel_psw_match | sel_bypass;
    assign sel_array = ~sel_merge_match & ~(|sel_lfb_hit);

    always_comb begin
        if (sel_psw_match) begin
            sel_way0_data = psw_data;
        end else if (sel_bypass) begin
            sel_way0_data = bypass_data;
        end else begin
            sel_way0_data = way_data[0];
        end
    end

    always_comb begin
        if (sel_psw_match) begin
            sel_way0_poison = psw_poison;
        end else if (sel_bypass) begin
            sel_way0_poison = bypass_poison;
        end else begin
            sel_way0_poison = 2'b00;
        end
    end

    // LRU UPDATE
    assign lru_update = sel_lookup & (|hit);
    assign lru_set = sel_line[8:1];
    assign lru_way = ~selected_way;

    // ALN STAGE
    assign view_next[LFB_COUNT+2] = sel_merge_match;
    assign view_next[LFB_COUNT+1:2] = sel_merge_match ? '0 : sel_lfb_hit;
    assign view_next[0] = sel_array & (sel_from_psw | ~selected_way);
    assign view_next[1] = sel_array & ~sel_from_psw & selected_way;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aln_load0 <= 1'b0;
            aln_load1 <= 1'b0;
            aln_store <= 1'b0;
            aln_engine <= 1'b0;
            aln_hit <= 1'b0;
            aln_lfb_hit <= '0;
            aln_lfb_any <= 1'b0;
            aln_psw <= 1'b0;
            aln_parity_error <= 2'b00;
            view_lfb <= '0;
            view_way <= 2'b00;
            view_array <= 1'b0;
            check_way0 <= 1'b0;
        end else begin
            aln_load0 <= sel_load0;
            aln_load1 <= sel_load1;
            aln_store <= sel_store;
            aln_engine <= sel_engine;
            aln_hit <= sel_lookup & (|hit);
            aln_lfb_hit <= sel_lfb_hit;
            aln_lfb_any <= |sel_lfb_hit;
            aln_psw <= sel_merge_match;
            aln_parity_error <= (sel_lookup | sel_engine) ? parity_error : 2'b00;
            view_lfb <= view_next[LFB_COUNT+1:2];
            view_way <= view_next[1:0];
            view_array <= sel_array & ~sel_from_psw;
            check_way0 <= sel_array & ~sel_from_psw & ~selected_way;
        end
    end

    always_ff @(posedge clk) begin
        aln_line <= sel_line;
        aln_way <= selected_way;
        aln_victim_none <= victim_none;
        aln_dirty_entry <= selected_dirty | sel_from_psw;
        aln_entry <= entry;
    end

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (sel_lookup | sel_engine),
        .test_enable (scan_en),
        .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
        bank_line_data[0] <= sel_way0_data;
        bank_line_data[1] <= way_data[1];
        line_poison <= sel_array ? sel_way0_poison : 2'b00;
        bank_syndrome[0] <= way_code[0] ^ way_check[0];
        bank_syndrome[1] <= way_code[1] ^ way_check[1];
        victim_way <= selected_way;
    end

    // VIEW SELECT COPIES
    // Each quarter of the line has its own copy of every view select, so that no select
    // drives all 128 bits. Synthesis merges registers with the same input, clock, reset and
    // enable, so each copy differs from the others in one of them. The copies without reset
    // are read only after an access at SEL has loaded them, since the view is read only with
    // an access at ALN.
    always_ff @(posedge clk) begin
        copy_clock <= view_next;
    end

    always_ff @(posedge line_clock) begin
        copy_gated <= view_next;
    end

    always_ff @(posedge clk) begin
        if (sel_lookup | sel_engine) begin
            copy_enabled <= view_next;
        end
    end

    assign {psw_select[0], lfb_select[0], way_select[0]} = {aln_psw, view_lfb, view_way};
    assign {psw_select[1], lfb_select[1], way_select[1]} = copy_clock;
    assign {psw_select[2], lfb_select[2], way_select[2]} = copy_gated;
    assign {psw_select[3], lfb_select[3], way_select[3]} = copy_enabled;

    // BANK VIEW
    // The newest copy wins: the pending store write, then a line-fill buffer, then the array.
    // The priority is settled at SEL, so the view is one AND-OR of flops with a select each.
    view_select_onehot: assert property (@(posedge clk) !rst_n | (({aln_psw, |view_lfb, view_way} & ({aln_psw, |view_lfb, view_way} - 4'd1)) == 4'd0));
    view_select_copies: assert property (@(posedge clk) !rst_n | ~(aln_lookup | aln_engine) |
                                         ((copy_clock == {aln_psw, view_lfb, view_way}) &
                                          (copy_gated == {aln_psw, view_lfb, view_way}) &
                                          (copy_enabled == {aln_psw, view_lfb, view_way})));

    always_comb begin
        for (int quarter = 0; quarter < 4; quarter++) begin
            view_data[quarter*32 +: 32] = {32{psw_select[quarter]}} & psw_data[quarter*32 +: 32];
            for (int index = 0; index < LFB_COUNT; index++) begin
                view_data[quarter*32 +: 32] |= {32{lfb_select[quarter][index]}} & lfb_data[index][quarter*32 +: 32];
            end
            for (int way = 0; way < 2; way++) begin
                view_data[quarter*32 +: 32] |= {32{way_select[quarter][way]}} & bank_line_data[way][quarter*32 +: 32];
            end
        end
    end

    assign aln_lookup = aln_load0 | aln_load1 | aln_store;
    assign aln_dirty = aln_dirty_entry | aln_psw;

    // ERROR CLASS PER WORD
    // Both ways are decoded from their registered syndromes, and the view's way picks a class
    // after the decoders. Words taken from the pending store write or a line-fill buffer are
    // not decoded, so their syndrome reads as zero. A pending store word that the merge wrote
    // with the poison pattern brings a poison bit instead and is uncorrectable, as in the array.
    for (genvar way = 0; way < 2; way++) begin : g_way
        for (genvar half = 0; half < 2; half++) begin : g_half
            ecc_decode u_decode (
                .syndrome      (bank_syndrome[way][half*8 +: 8]),
                .flip          (),
                .correctable   (way_correctable[way][half]),
                .uncorrectable (way_uncorrectable[way][half])
            );
        end
    end

    assign checked = ecc_enable & view_array;
    assign view_correctable = checked ? way_correctable[~check_way0] : 2'b00;
    assign view_poison = line_poison | ({2{aln_psw}} & psw_poison);
    assign view_uncorrectable = (checked ? way_uncorrectable[~check_way0] : 2'b00) | (ecc_enable ? view_poison : 2'b00);
    assign view_syndrome = checked ? bank_syndrome[~check_way0] : 16'h0;

    view_array_ways: assert property (@(posedge clk) !rst_n | (view_array == (check_way0 | view_way[1])));
    line_poison_view: assert property (@(posedge clk) !rst_n | ~(aln_lookup | aln_engine) | (line_poison == 2'b00) |
                                       (view_way[0] & ~view_array));

    // VICTIM VIEW
    // The fill path's victim line takes the way of its own read, which neither a pending
    // store nor a line-fill buffer can replace, from a select of its own. The load view then
    // serves only the north band.
    assign victim_data = victim_way ? bank_line_data[1] : bank_line_data[0];
    assign victim_syndrome = ecc_enable ? bank_syndrome[victim_way] : 16'h0;

    victim_view_equal: assert property (@(posedge clk) !rst_n | ~aln_engine |
                                        ((victim_data == view_data) & (victim_syndrome == view_syndrome)));

    // MEMORY-TEST READ
    // The read word is taken from the captures' own nets toward the SEL registers, so the
    // channels send no second copy of it. The selects are registered here from the port's
    // decode of the read a cycle before, in the cycle in which the captures hold the word.
    always_ff @(posedge clk) begin
        capture_select <= capture_select_next;
    end

    // The data words' captures run the length of their channel, so their upper halves take
    // the selects from a copy. The copy's reset is what keeps synthesis from merging it with
    // the original, and it reads 0 out of reset as the original does from its first edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_select_high <= 4'h0;
        end else begin
            capture_select_high <= capture_select_next[3:0];
        end
    end

    capture_copy: assert property (@(posedge clk) !rst_n | (capture_select_high == capture_select[3:0]));

    assign bist_read_data = {({32{capture_select_high[0]}} & way_data[0][63:32]), ({32{capture_select[0]}} & way_data[0][31:0])}
                          | {({32{capture_select_high[1]}} & way_data[0][127:96]), ({32{capture_select[1]}} & way_data[0][95:64])}
                          | {({32{capture_select_high[2]}} & way_data[1][63:32]), ({32{capture_select[2]}} & way_data[1][31:0])}
                          | {({32{capture_select_high[3]}} & way_data[1][127:96]), ({32{capture_select[3]}} & way_data[1][95:64])}
                          | ({64{capture_select[4]}} & {16'h0000, entry[1], entry[0]})
                          | ({64{capture_select[5]}} & {48'h0, way_check[0]})
                          | ({64{capture_select[6]}} & {48'h0, way_check[1]});

    // LFB REFERENCES
    always_comb begin
        for (int index = 0; index < LFB_COUNT; index++) begin
            lfb_referenced[index] = ram_lfb_match[index] | (sel_lookup & sel_lfb_hit[index]) | (aln_lookup & aln_lfb_hit[index]);
        end
    end

endmodule
