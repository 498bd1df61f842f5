// Register ring node with its settings and error-log crossings to clk.
module ring_node #(
    parameter logic [5:0] RING_NODE = 6'h05
) (
    // RING_CLK SIDE
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        test_mode,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    // CLK SIDE
    input  logic        clk,
    input  logic        rst_sync_n,
    output logic        cfg_alloc_enable,
    output logic        cfg_ecc_enable,
    output logic        cfg_parity_enable,
    output logic        cfg_retain,
    output logic [1:0]  cfg_way_lock,
    output logic        cmd_clear_logs,
    output logic        cmd_release_marked,
    input  logic [1:0]  event_corrected,
    input  logic [1:0]  event_uncorrectable,
    input  logic [1:0]  event_parity,
    input  logic        event_first_valid,
    input  logic [31:4] event_first_addr
);

    localparam logic [7:0] SETTINGS_DEFAULT = 8'b00_00_0111;

    logic        ring_rst_sync_n;
    logic        ring_started;
    logic        clk_started;
    logic [7:0]  settings;
    logic        settings_load;
    logic        settings_request;
    logic [7:0]  settings_held;
    logic        settings_acknowledge;
    logic [7:0]  settings_clk;
    logic        settings_updated;

    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [15:0] parity_count;
    logic        first_valid;
    logic [31:4] first_addr;
    logic [76:0] snapshot_clk;
    logic        snapshot_request;
    logic [76:0] snapshot_held;
    logic        snapshot_acknowledge;
    logic [76:0] snapshot;

    // RING RESET
    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_sync_n)
    );

    // CROSSING START AFTER RESET
    // After a reset of one side, the other side can still act on request or acknowledge levels
    // from before that reset, and a request raised too early would put a second transfer in flight
    // for good. Each side therefore holds its crossings idle until the other side has seen its
    // reset levels. The clk side waits 63 cycles (450 ns), longer than three ring_clk cycles plus
    // the synchronizers, and the ring_clk side waits 3 cycles, longer than three clk cycles.
    ring_start #(
        .COUNT_BITS (2)
    ) u_ring_start (
        .clk     (ring_clk),
        .rst_n   (ring_rst_sync_n),
        .started (ring_started)
    );

    ring_start #(
        .COUNT_BITS (6)
    ) u_clk_start (
        .clk     (clk),
        .rst_n   (rst_sync_n),
        .started (clk_started)
    );

    // MESSAGES AND REGISTERS
    ring_registers #(
        .RING_NODE (RING_NODE)
    ) u_registers (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .settings       (settings),
        .settings_load  (settings_load),
        .snapshot       (snapshot)
    );

    // SETTINGS TO CLK
    ring_sender #(
        .WIDTH (8)
    ) u_settings_sender (
        .clk         (ring_clk),
        .rst_n       (ring_rst_sync_n),
        .word        (settings),
        .load        (settings_load),
        .request     (settings_request),
        .held_word   (settings_held),
        .acknowledge (settings_acknowledge),
        .started     (ring_started)
    );

    ring_receiver #(
        .WIDTH       (8),
        .RESET_VALUE (SETTINGS_DEFAULT)
    ) u_settings_receiver (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .request     (settings_request),
        .held_word   (settings_held),
        .acknowledge (settings_acknowledge),
        .word        (settings_clk),
        .updated     (settings_updated),
        .started     (clk_started)
    );

    assign cfg_alloc_enable = settings_clk[0];
    assign cfg_ecc_enable = settings_clk[1];
    assign cfg_parity_enable = settings_clk[2];
    assign cfg_retain = settings_clk[3];
    assign cfg_way_lock = settings_clk[5:4];
    assign cmd_clear_logs = settings_updated & settings_clk[6];
    assign cmd_release_marked = settings_updated & settings_clk[7];

    // ERROR LOG
    error_log u_error_log (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .clear               (cmd_clear_logs),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_parity        (event_parity),
        .event_first_valid   (event_first_valid),
        .event_first_addr    (event_first_addr),
        .corrected_count     (corrected_count),
        .uncorrectable_count (uncorrectable_count),
        .parity_count        (parity_count),
        .first_valid         (first_valid),
        .first_addr          (first_addr)
    );

    // SNAPSHOT TO RING_CLK
    assign snapshot_clk = {first_valid, first_addr, parity_count, uncorrectable_count, corrected_count};

    ring_sender #(
        .WIDTH (77)
    ) u_snapshot_sender (
        .clk         (clk),
        .rst_n       (rst_sync_n),
        .word        (snapshot_clk),
        .load        (),
        .request     (snapshot_request),
        .held_word   (snapshot_held),
        .acknowledge (snapshot_acknowledge),
        .started     (clk_started)
    );

    ring_receiver #(
        .WIDTH       (77),
        .RESET_VALUE ('0)
    ) u_snapshot_receiver (
        .clk         (ring_clk),
        .rst_n       (ring_rst_sync_n),
        .request     (snapshot_request),
        .held_word   (snapshot_held),
        .acknowledge (snapshot_acknowledge),
        .word        (snapshot),
        .updated     (),
        .started     (ring_started)
    );

endmodule
