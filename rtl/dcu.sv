// Cuyuni-DCU, the two-way even/odd-banked L1 data cache.
module dcu #(
    parameter int LFB_COUNT = 2
) (
    // NORTH EDGE
    input  logic         clk,
    input  logic         rst_n,

    input  logic         ld0_valid,
    input  logic [31:0]  ld0_addr,
    input  logic [3:0]   ld0_size,         // bytes minus one
    output logic         ld0_ready,
    output logic         ld0_rsp_valid,
    output logic [127:0] ld0_rsp_data,
    output logic [1:0]   ld0_rsp_status,   // hit, miss, retry
    output logic         ld0_rsp_replay,   // one cycle after the response
    output logic         ld0_rsp_error,

    input  logic         ld1_valid,
    input  logic [31:0]  ld1_addr,
    input  logic [3:0]   ld1_size,
    output logic         ld1_ready,
    output logic         ld1_rsp_valid,
    output logic [127:0] ld1_rsp_data,
    output logic [1:0]   ld1_rsp_status,
    output logic         ld1_rsp_replay,
    output logic         ld1_rsp_error,

    output logic         ld_wake,

    input  logic         st_valid,
    output logic         st_ready,
    input  logic [31:4]  st_addr,
    input  logic [15:0]  st_be,
    input  logic [127:0] st_data,

    // SOUTH EDGE
    output logic         fill_req_valid,
    input  logic         fill_req_ready,
    output logic [31:4]  fill_req_addr,
    output logic [1:0]   fill_req_id,
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [1:0]   fill_id,
    input  logic         fill_beat,
    input  logic         fill_poison,
    input  logic [63:0]  fill_data,

    output logic         evict_valid,
    input  logic         evict_ready,
    output logic [31:4]  evict_addr,
    output logic         evict_beat,
    output logic         evict_poison,
    output logic [63:0]  evict_data,

    // WEST EDGE
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         mbist_en,
    output logic         mbist_ready,
    input  logic [3:0]   mbist_sel,
    input  logic [7:0]   mbist_addr,
    input  logic [63:0]  mbist_wdata,
    input  logic [63:0]  mbist_wmask,
    input  logic         mbist_we,
    input  logic         mbist_re,
    output logic [63:0]  mbist_rdata,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         test_mode
);

endmodule
