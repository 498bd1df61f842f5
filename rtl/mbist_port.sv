// Memory-test port that hands the macros' BIST pins to the chip's test controller.
module mbist_port (
    input  logic         clk,
    input  logic         rst_sync_n,
    input  logic         mbist_en,
    output logic         mbist_ready,
    input  logic [3:0]   mbist_sel,
    input  logic [7:0]   mbist_addr,
    input  logic [63:0]  mbist_wdata,
    input  logic [63:0]  mbist_wmask,
    input  logic         mbist_we,
    input  logic         mbist_re,
    output logic [63:0]  mbist_rdata,

    output logic         test_request,
    input  logic         test_granted,
    output logic         bist_enable,
    output logic [13:0]  bist_select,
    output logic         bist_write,
    output logic         bist_read,
    output logic [7:0]   bist_addr,
    output logic [63:0]  bist_write_data,
    output logic [63:0]  bist_write_mask,
    output logic [13:0]  capture_select_next, // one-hot, a cycle before the captures hold the read word
    input  logic [63:0]  even_read_data,
    input  logic [63:0]  odd_read_data
);

    logic [3:0]  access_sel;
    logic        read_dout;
    logic [3:0]  sel_dout;
    logic        read_captured;

    // REQUEST AND READY
    // A new request waits until the core has dropped its grant from the previous one.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            test_request <= 1'b0;
            mbist_ready <= 1'b0;
        end else begin
            test_request <= mbist_en & (test_request | ~test_granted);
            mbist_ready <= mbist_en & test_request & test_granted;
        end
    end

    assign bist_enable = test_granted;

    // WEST INPUT REGISTERS
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            access_sel <= 4'h0;
            bist_addr <= 8'h00;
            bist_write_data <= 64'h0;
            bist_write_mask <= 64'h0;
        end else begin
            bist_write <= mbist_we & mbist_ready;
            bist_read <= mbist_re & mbist_ready;
            access_sel <= mbist_sel;
            bist_addr <= mbist_addr;
            bist_write_data <= mbist_wdata;
            bist_write_mask <= mbist_wmask;
        end
    end

    // Selects 14 and 15 reach no macro.
    always_comb begin
        bist_select = 14'h0000;
        if (access_sel < 4'd14) begin
            bist_select[access_sel] = 1'b1;
        end
    end

    // READ DATA PIPELINE
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            read_dout <= 1'b0;
            sel_dout <= 4'h0;
            read_captured <= 1'b0;
        end else begin
            read_dout <= bist_read;
            sel_dout <= access_sel;
            read_captured <= read_dout;
        end
    end

    // CAPTURE SELECT
    // Each bank registers its own bits beside its AND-OR trees, so that the select crosses the
    // block in the cycle before the read word is captured. The select is zero outside reads,
    // which keeps the trees quiet in functional operation. Selects 14 and 15 set no bit.
    always_comb begin
        capture_select_next = 14'h0000;
        if (read_dout && sel_dout < 4'd14) begin
            capture_select_next[sel_dout] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            mbist_rdata <= 64'h0;
        end else if (read_captured) begin
            mbist_rdata <= even_read_data | odd_read_data;
        end
    end

endmodule
