// Single-port 256x64 SRAM holding one half line of one way, with its BIST port.
module sram_data (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic         read,
    input  logic [7:0]   addr,
    input  logic [63:0]  write_data,
    input  logic [63:0]  write_mask,
    output logic [63:0]  read_data,

    input  logic         bist_enable,
    input  logic         bist_select,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [63:0]  bist_write_mask
);

    logic bist_access;
    logic bist_write_access;
    logic bist_read_access;

    assign bist_access = bist_select & (bist_write | bist_read);
    assign bist_write_access = bist_select & bist_write;
    assign bist_read_access = bist_select & bist_read;

    // A_DLY is tied high as the macro's datasheet recommends.
    // The BIST address and data pins share the functional nets, which the core drives with the
    // memory-test values while bist_enable is high. A_BIST_BM keeps its own input because the
    // core ties the functional mask high.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write_access),
        .A_BIST_REN  (bist_read_access),
        .A_BIST_ADDR (addr),
        .A_BIST_DIN  (write_data),
        .A_BIST_BM   (bist_write_mask)
    );

endmodule
