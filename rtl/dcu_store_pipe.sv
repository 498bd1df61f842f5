// Store lookup pipeline with the read-modify-write merge stage and the pending store write.
module dcu_store_pipe
    import dcu_pkg::*;
#(
    parameter int LFB_COUNT = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // ARB STAGE
    input  logic                      grant,
    input  logic [27:0]               head_line,
    input  logic [15:0]               head_be,
    input  logic [127:0]              head_data,
    input  logic [LFB_COUNT-1:0]      reserved,

    // ALN STAGE, PER BANK
    input  logic [1:0]                aln_store,
    input  logic [1:0]                aln_hit,
    input  logic [1:0]                aln_way,
    input  logic [1:0][127:0]         view_data,
    input  logic [1:0][15:0]          view_syndrome,

    // STORES IN FLIGHT
    output logic [3:0]                stage_valid,      // RAM, SEL, ALN, MRG
    output logic [3:0][27:0]          stage_line,
    output logic [15:0]               ram_be,
    output logic                      merge_to_psw,

    // PENDING STORE WRITE
    output logic                      psw_valid,
    output logic [27:0]               psw_line,
    output logic                      psw_way,
    output logic [23:0]               psw_entry,
    output logic [127:0]              psw_data,
    output logic [15:0]               psw_ecc,
    output logic [1:0]                psw_poison,       // words written with the poison pattern

    // STORE MISS INTO THE LINE-FILL BUFFERS
    output logic                      miss_valid,
    output logic                      miss_next,        // store at ALN that will miss
    output logic                      hit_valid,
    output logic [27:0]               miss_line,
    output logic [15:0]               miss_be,
    output logic [127:0]              miss_data,
    output logic [LFB_COUNT-1:0]      miss_reserved,

    // ERROR EVENTS
    output logic                      event_corrected,
    output logic                      event_uncorrectable,
    output logic [27:0]               event_line
);

    logic [3:0]                 valid;
    logic [3:0][15:0]           be;
    logic [3:0][127:0]          data;
    logic [3:0][LFB_COUNT-1:0]  lfb_reserved;
    logic [3:0]                 stage_clock;
    logic [3:0]                 stage_load;

    logic                       aln_bank;
    logic                       merge_hit;
    logic                       merge_way;
    logic [127:0]               merge_old;
    logic [15:0]                merge_syndrome;
    logic [15:0]                merge_be;          // MRG byte enables for the merge alone
    logic                       merge_clock;

    logic [1:0][63:0]           flip;
    logic [1:0]                 correctable;
    logic [1:0]                 uncorrectable;
    logic [1:0]                 word_overwritten;
    logic [127:0]               corrected;
    logic [127:0]               merged;
    logic [1:0][7:0]            check;
    logic [15:0]                merged_ecc;
    logic                       psw_clock;

    // STAGE REGISTERS
    // Stage 0 is RAM, 1 SEL, 2 ALN and 3 MRG.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'h0;
        end else begin
            valid <= {valid[2:0], grant};
        end
    end

    assign stage_load = {valid[2:0], grant};

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
        clock_gate u_stage_gate (
            .clk         (clk),
            .enable      (stage_load[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[stage])
        );

        logic [27:0]          line;
        logic [15:0]          byte_enable;
        logic [127:0]         store_data;
        logic [LFB_COUNT-1:0] lfb;

        if (stage == 0) begin : g_first
            always_ff @(posedge stage_clock[stage]) begin
                line <= head_line;
                byte_enable <= head_be;
                store_data <= head_data;
                lfb <= reserved;
            end
        end else begin : g_next
            always_ff @(posedge stage_clock[stage]) begin
                line <= stage_line[stage-1];
                byte_enable <= be[stage-1];
                store_data <= data[stage-1];
                lfb <= lfb_reserved[stage-1];
            end
        end

        assign stage_line[stage] = line;
        assign be[stage] = byte_enable;
        assign data[stage] = store_data;
        assign lfb_reserved[stage] = lfb;
    end

    assign stage_valid = valid;
    assign ram_be = be[0];

    // MRG STAGE INPUTS
    assign aln_bank = stage_line[2][0];

    clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (valid[2]),
        .test_enable (scan_en),
        .gated_clk   (merge_clock)
    );

    always_ff @(posedge merge_clock) begin
        merge_hit <= aln_hit[aln_bank];
        merge_way <= aln_way[aln_bank];
        merge_old <= view_data[aln_bank];
        merge_syndrome <= view_syndrome[aln_bank];
        merge_be <= be[2];
    end

    // CORRECT, MERGE AND ENCODE
    for (genvar half = 0; half < 2; half++) begin : g_half
        ecc_decode u_decode (
            .syndrome      (merge_syndrome[half*8 +: 8]),
            .flip          (flip[half]),
            .correctable   (correctable[half]),
            .uncorrectable (uncorrectable[half])
        );

        assign corrected[half*64 +: 64] = merge_old[half*64 +: 64] ^ flip[half];
        assign word_overwritten[half] = &merge_be[half*8 +: 8];

        ecc_encode u_encode (
            .data  (merged[half*64 +: 64]),
            .check (check[half])
        );

        // An uncorrectable word keeps an even-weight syndrome so that every later read sees it
        assign merged_ecc[half*8 +: 8] = check[half] ^ ((uncorrectable[half] & ~word_overwritten[half]) ? ECC_POISON : 8'h00);
    end

    always_comb begin
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            merged[byte_index*8 +: 8] = merge_be[byte_index] ? data[3][byte_index*8 +: 8] : corrected[byte_index*8 +: 8];
        end
    end

    assign merge_to_psw = valid[3] & merge_hit;

    // The bank's ALN stage must hold this store's lookup
    store_lookup_aligned: assert property (@(posedge clk) !rst_n | ~valid[2] | aln_store[aln_bank]);

    // PENDING STORE WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psw_valid <= 1'b0;
        end else begin
            psw_valid <= merge_to_psw;
        end
    end

    clock_gate u_psw_gate (
        .clk         (clk),
        .enable      (merge_to_psw),
        .test_enable (scan_en),
        .gated_clk   (psw_clock)
    );

    always_ff @(posedge psw_clock) begin
        psw_line <= stage_line[3];
        psw_way <= merge_way;
        psw_entry <= make_entry(stage_line[3][27:9], 1'b1, 1'b1);
        psw_data <= merged;
        psw_ecc <= merged_ecc;
        psw_poison <= uncorrectable & ~word_overwritten;
    end

    // STORE MISS AND HIT
    assign miss_valid = valid[3] & ~merge_hit;
    assign miss_next = valid[2] & ~aln_hit[aln_bank];
    assign hit_valid = valid[3] & merge_hit;
    assign miss_line = stage_line[3];
    assign miss_be = be[3];
    assign miss_data = data[3];
    assign miss_reserved = lfb_reserved[3];

    // ERROR EVENTS
    assign event_corrected = merge_to_psw & (|(correctable & ~word_overwritten));
    assign event_uncorrectable = merge_to_psw & (|(uncorrectable & ~word_overwritten));
    assign event_line = stage_line[3];

endmodule
