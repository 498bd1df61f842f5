// Cuyuni-DCU, the two-way even/odd-banked L1 data cache.
module dcu #(
    parameter int LFB_COUNT = 2,
    parameter logic [5:0] RING_NODE = 6'h05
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

    // RESET, RING AND MEMORY TEST
    logic                      rst_sync_n;
    logic                      cfg_alloc_enable;
    logic                      cfg_ecc_enable;
    logic                      cfg_parity_enable;
    logic                      cfg_retain;
    logic [1:0]                cfg_way_lock;
    logic                      cmd_clear_logs;
    logic                      cmd_release_marked;
    logic [1:0]                event_corrected;
    logic [1:0]                event_uncorrectable;
    logic [1:0]                event_parity;
    logic                      event_first_valid;
    logic [27:0]               event_first_addr;
    logic                      test_request;
    logic                      test_granted;
    logic                      bist_enable;
    logic [13:0]               bist_select;
    logic                      bist_write;
    logic                      bist_read;
    logic [7:0]                bist_addr;
    logic [63:0]               bist_write_data;
    logic [63:0]               bist_write_mask;
    logic [13:0]               capture_select_next;
    logic [1:0][63:0]          bank_bist_read_data;

    // CONTROL
    logic                      init_active;
    logic                      init_active_next;
    logic [7:0]                init_set;
    logic                      accept_enable;
    logic                      engine_enable;
    logic                      load_ready;
    logic                      drain;
    logic                      drain_walk_request;
    logic                      drain_walk_done;

    // LOADS
    logic [1:0]                load_arb_valid;
    logic [1:0][1:0]           load_arb_needs;
    logic [1:0][1:0][7:0]      load_arb_index;
    logic [1:0][1:0][27:0]     load_arb_line;
    logic [1:0]                load_grant;
    logic [2:0]                older_store_valid;
    logic [2:0][27:0]          older_store_line;
    logic [2:0][15:0]          older_store_be;
    logic [1:0][1:0]           load_alloc_request;
    logic [1:0][1:0]           load_alloc_bank;
    logic [1:0]                load_alloc_granted;
    logic [1:0][LFB_COUNT-1:0] load_read_hit;
    logic [1:0]                repair_request;
    logic [1:0][27:0]          repair_line;
    logic [1:0]                repair_way;
    logic [1:0]                load_event_corrected;
    logic [1:0]                load_event_uncorrectable;
    logic [1:0][27:0]          load_event_line;

    // STORES
    logic                      head_valid;
    logic [27:0]               head_line;
    logic [15:0]               head_be;
    logic [127:0]              head_data;
    logic                      store_request_held;
    logic                      store_bank_held;
    logic                      store_grant;
    logic [1:0]                queue_older_valid;
    logic [1:0][27:0]          queue_older_line;
    logic [1:0][15:0]          queue_older_be;
    logic [15:0]               store_ram_be;
    logic                      store_queue_empty;
    logic [3:0]                store_stage_valid;
    logic [3:0][27:0]          store_stage_line;
    logic                      merge_to_psw;
    logic                      psw_valid;
    logic [27:0]               psw_line;
    logic                      psw_way;
    logic [23:0]               psw_entry;
    logic [127:0]              psw_data;
    logic [15:0]               psw_ecc;
    logic [1:0]                psw_poison;
    logic                      store_miss;
    logic                      store_miss_next;
    logic                      store_hit;
    logic [27:0]               store_miss_line;
    logic [15:0]               store_miss_be;
    logic [127:0]              store_miss_data;
    logic [LFB_COUNT-1:0]      store_miss_reserved;
    logic                      store_event_corrected;
    logic                      store_event_uncorrectable;
    logic [27:0]               store_event_line;
    logic [4:0]                store_flight_valid;
    logic [4:0]                store_next_valid;
    logic [4:0][8:0]           store_next_index;

    // ARBITRATION AND BANKS
    logic [1:0]                engine_request_next;
    logic                      engine_bank;
    logic [7:0]                engine_set;
    logic [1:0]                engine_kind;
    logic                      engine_way;
    logic                      engine_choose;
    logic [1:0]                engine_tag_mask;
    logic [47:0]               engine_entry;
    logic [127:0]              engine_data;
    logic [15:0]               engine_ecc;
    logic                      engine_grant;
    logic [1:0][7:0]           bank_addr;
    logic [1:0]                bank_read;
    logic [1:0]                bank_tag_write;
    logic [1:0][47:0]          bank_tag_write_data;
    logic [1:0][47:0]          bank_tag_write_mask;
    logic [1:0][1:0]           bank_way_write;
    logic [1:0][127:0]         bank_line_write_data;
    logic [1:0][15:0]          bank_ecc_write_data;
    logic [1:0]                bank_read_load0;
    logic [1:0]                bank_read_load1;
    logic [1:0]                bank_read_store;
    logic [1:0]                bank_read_engine;
    logic [1:0][27:0]          access_line;
    logic [1:0][7:0]           macro_addr;
    logic [1:0][47:0]          macro_tag_write_data;
    logic [1:0][47:0]          macro_tag_write_mask;
    logic [1:0][127:0]         macro_line_write_data;
    logic [1:0][15:0]          macro_ecc_write_data;

    logic [1:0][18:0]          ram_tag;
    logic [1:0]                force_way_valid;
    logic [1:0]                force_way;
    logic [1:0]                choose_victim;
    logic [1:0]                victim_none;
    logic [1:0]                aln_victim_none;
    logic [1:0][1:0]           bank_hit;
    logic [1:0][1:0]           bank_parity_error;
    logic [1:0][1:0][23:0]     bank_entry;
    logic [1:0]                bank_selected_way;
    logic [1:0]                bank_selected_dirty;
    logic [1:0][1:0][127:0]    bank_way_data;
    logic [1:0][1:0][15:0]     bank_way_code;
    logic [1:0][1:0][15:0]     bank_way_check;

    logic [1:0]                lru_hit_update;
    logic [1:0][7:0]           lru_hit_set;
    logic [1:0]                lru_hit_way;

    logic [1:0]                aln_load0;
    logic [1:0]                aln_load1;
    logic [1:0]                aln_store;
    logic [1:0]                aln_engine;
    logic [1:0][27:0]          sel_line;
    logic [1:0][27:0]          aln_line;
    logic [1:0]                aln_hit;
    logic [1:0]                aln_way;
    logic [1:0]                aln_dirty;
    logic [1:0][1:0][23:0]     aln_entry;
    logic [1:0][1:0]           aln_parity_error;
    logic [1:0][LFB_COUNT-1:0] aln_lfb_hit;
    logic [1:0]                aln_lfb_any;
    logic [1:0][127:0]         view_data;
    logic [1:0][15:0]          view_syndrome;
    logic [1:0][1:0]           view_correctable;
    logic [1:0][1:0]           view_uncorrectable;
    logic [1:0][127:0]         victim_view_data;
    logic [1:0][15:0]          victim_view_syndrome;
    logic [1:0][LFB_COUNT-1:0] lookup_lfb_referenced;
    logic [1:0]                lookup_active;

    // FILL PATH
    logic [LFB_COUNT-1:0]      lfb_live;
    logic [LFB_COUNT-1:0][27:0] lfb_line;
    logic [LFB_COUNT-1:0][127:0] lfb_data;
    logic [LFB_COUNT-1:0][15:0] lfb_byte_valid;
    logic [LFB_COUNT-1:0][15:0] lfb_byte_valid_held;
    logic [LFB_COUNT-1:0][1:0] lfb_beat_half;
    logic [LFB_COUNT-1:0][1:0] lfb_poison;
    logic                      lfb_busy;
    logic                      reserve_valid_held;
    logic [LFB_COUNT-1:0]      reserve_onehot;
    logic [LFB_COUNT-1:0]      lfb_fill_ready;
    logic [LFB_COUNT-1:0]      lfb_no_alloc;
    logic [LFB_COUNT-1:0]      lfb_stored;
    logic [LFB_COUNT-1:0]      lfb_writeback;
    logic [LFB_COUNT-1:0]      engine_take;
    logic [LFB_COUNT-1:0]      engine_written;
    logic [LFB_COUNT-1:0]      engine_keep;
    logic [LFB_COUNT-1:0]      engine_writeback_done;
    logic                      lru_load;
    logic                      lru_bank;
    logic [7:0]                lru_set;
    logic                      lru_way;
    logic                      fill_update;
    logic                      fill_bank;
    logic [7:0]                fill_set;
    logic                      fill_way;
    logic [1:0]                mark_request;
    logic [1:0][7:0]           mark_set;
    logic                      lock_valid_next;
    logic [8:0]                lock_next_index;
    logic                      engine_idle;
    logic                      engine_event_parity;
    logic                      victim_busy;
    logic [1:0]                victim_busy_next;
    logic [1:0]                victim_held_valid;
    logic [1:0][27:0]          victim_held_line;
    logic                      victim_load_array;
    logic                      victim_select_array;
    logic                      victim_quiet;
    logic [27:0]               victim_array_line;
    logic [127:0]              victim_array_data;
    logic [15:0]               victim_array_syndrome;
    logic                      victim_load_buffer;
    logic [27:0]               victim_buffer_line;
    logic [127:0]              victim_buffer_data;
    logic [1:0]                victim_buffer_poison;
    logic                      victim_event_corrected;
    logic                      victim_event_uncorrectable;
    logic                      victim_event_free;
    logic [27:0]               victim_event_line;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    ring_node #(
        .RING_NODE (RING_NODE)
    ) u_ring_node (
        .ring_clk            (ring_clk),
        .ring_rst_n          (ring_rst_n),
        .test_mode           (test_mode),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .clk                 (clk),
        .rst_sync_n          (rst_sync_n),
        .cfg_alloc_enable    (cfg_alloc_enable),
        .cfg_ecc_enable      (cfg_ecc_enable),
        .cfg_parity_enable   (cfg_parity_enable),
        .cfg_retain          (cfg_retain),
        .cfg_way_lock        (cfg_way_lock),
        .cmd_clear_logs      (cmd_clear_logs),
        .cmd_release_marked  (cmd_release_marked),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_parity        (event_parity),
        .event_first_valid   (event_first_valid),
        .event_first_addr    (event_first_addr)
    );

    mbist_port u_mbist_port (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .mbist_en        (mbist_en),
        .mbist_ready     (mbist_ready),
        .mbist_sel       (mbist_sel),
        .mbist_addr      (mbist_addr),
        .mbist_wdata     (mbist_wdata),
        .mbist_wmask     (mbist_wmask),
        .mbist_we        (mbist_we),
        .mbist_re        (mbist_re),
        .mbist_rdata     (mbist_rdata),
        .test_request    (test_request),
        .test_granted    (test_granted),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_write_data (bist_write_data),
        .bist_write_mask (bist_write_mask),
        .capture_select_next (capture_select_next),
        .even_read_data  (bank_bist_read_data[0]),
        .odd_read_data   (bank_bist_read_data[1])
    );

    dcu_control u_control (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .retain             (cfg_retain),
        .test_request       (test_request),
        .test_granted       (test_granted),
        .store_queue_empty  (store_queue_empty),
        .store_pipe_idle    (~(|store_flight_valid)),
        .lfb_busy           (lfb_busy),
        .engine_idle        (engine_idle),
        .victim_idle        (~(|victim_held_valid)),
        .fill_request_idle  (~fill_req_valid),
        .drain              (drain),
        .drain_walk_request (drain_walk_request),
        .drain_walk_done    (drain_walk_done),
        .init_active        (init_active),
        .init_active_next   (init_active_next),
        .init_set           (init_set),
        .accept_enable      (accept_enable),
        .engine_enable      (engine_enable),
        .load_ready         (load_ready)
    );

    assign ld0_ready = load_ready;
    assign ld1_ready = load_ready;

    // LOAD PORTS
    dcu_load_pipe #(
        .LFB_COUNT (LFB_COUNT)
    ) u_load0 (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .port_valid         (ld0_valid),
        .port_addr          (ld0_addr),
        .port_size          (ld0_size),
        .port_ready         (load_ready),
        .rsp_valid          (ld0_rsp_valid),
        .rsp_data           (ld0_rsp_data),
        .rsp_status         (ld0_rsp_status),
        .rsp_replay         (ld0_rsp_replay),
        .rsp_error          (ld0_rsp_error),
        .arb_valid          (load_arb_valid[0]),
        .arb_needs          (load_arb_needs[0]),
        .arb_index          (load_arb_index[0]),
        .arb_line           (load_arb_line[0]),
        .arb_grant          (load_grant[0]),
        .store_valid        (older_store_valid),
        .store_line         (older_store_line),
        .store_be           (older_store_be),
        .aln_hit            (aln_hit),
        .aln_lfb_hit        (aln_lfb_hit),
        .aln_lfb_any        (aln_lfb_any),
        .aln_parity_error   (aln_parity_error),
        .aln_dirty          (aln_dirty),
        .aln_way            (aln_way),
        .aln_line           (aln_line),
        .view_data          (view_data),
        .view_correctable   (view_correctable),
        .view_uncorrectable (view_uncorrectable),
        .lfb_byte_valid     (lfb_byte_valid),
        .lfb_byte_valid_held(lfb_byte_valid_held),
        .lfb_beat_half      (lfb_beat_half),
        .lfb_poison         (lfb_poison),
        .alloc_request      (load_alloc_request[0]),
        .alloc_bank         (load_alloc_bank[0]),
        .alloc_granted      (load_alloc_granted[0]),
        .lfb_read_hit       (load_read_hit[0]),
        .repair_request     (repair_request[0]),
        .repair_line        (repair_line[0]),
        .repair_way         (repair_way[0]),
        .event_corrected    (load_event_corrected[0]),
        .event_uncorrectable(load_event_uncorrectable[0]),
        .event_line         (load_event_line[0])
    );

    dcu_load_pipe #(
        .LFB_COUNT (LFB_COUNT)
    ) u_load1 (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .port_valid         (ld1_valid),
        .port_addr          (ld1_addr),
        .port_size          (ld1_size),
        .port_ready         (load_ready),
        .rsp_valid          (ld1_rsp_valid),
        .rsp_data           (ld1_rsp_data),
        .rsp_status         (ld1_rsp_status),
        .rsp_replay         (ld1_rsp_replay),
        .rsp_error          (ld1_rsp_error),
        .arb_valid          (load_arb_valid[1]),
        .arb_needs          (load_arb_needs[1]),
        .arb_index          (load_arb_index[1]),
        .arb_line           (load_arb_line[1]),
        .arb_grant          (load_grant[1]),
        .store_valid        (older_store_valid),
        .store_line         (older_store_line),
        .store_be           (older_store_be),
        .aln_hit            (aln_hit),
        .aln_lfb_hit        (aln_lfb_hit),
        .aln_lfb_any        (aln_lfb_any),
        .aln_parity_error   (aln_parity_error),
        .aln_dirty          (aln_dirty),
        .aln_way            (aln_way),
        .aln_line           (aln_line),
        .view_data          (view_data),
        .view_correctable   (view_correctable),
        .view_uncorrectable (view_uncorrectable),
        .lfb_byte_valid     (lfb_byte_valid),
        .lfb_byte_valid_held(lfb_byte_valid_held),
        .lfb_beat_half      (lfb_beat_half),
        .lfb_poison         (lfb_poison),
        .alloc_request      (load_alloc_request[1]),
        .alloc_bank         (load_alloc_bank[1]),
        .alloc_granted      (load_alloc_granted[1]),
        .lfb_read_hit       (load_read_hit[1]),
        .repair_request     (repair_request[1]),
        .repair_line        (repair_line[1]),
        .repair_way         (repair_way[1]),
        .event_corrected    (load_event_corrected[1]),
        .event_uncorrectable(load_event_uncorrectable[1]),
        .event_line         (load_event_line[1])
    );

    // STORE QUEUE AND PIPELINE
    dcu_store_queue u_store_queue (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .accept_enable      (accept_enable),
        .st_valid           (st_valid),
        .st_ready           (st_ready),
        .st_line            (st_addr),
        .st_be              (st_be),
        .st_data            (st_data),
        .head_valid         (head_valid),
        .head_line          (head_line),
        .head_be            (head_be),
        .head_data          (head_data),
        .head_grant         (store_grant),
        .head_request_held  (store_request_held),
        .head_bank_held     (store_bank_held),
        .stage_next_valid   (store_next_valid[3:1]),
        .stage_next_index   (store_next_index[3:1]),
        .lock_valid_next    (lock_valid_next),
        .lock_next_index    (lock_next_index),
        .older_valid        (queue_older_valid),
        .older_line         (queue_older_line),
        .older_be           (queue_older_be),
        .empty              (store_queue_empty)
    );

    dcu_store_pipe #(
        .LFB_COUNT (LFB_COUNT)
    ) u_store_pipe (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .grant               (store_grant),
        .head_line           (head_line),
        .head_be             (head_be),
        .head_data           (head_data),
        .reserved            (reserve_onehot),
        .aln_store           (aln_store),
        .aln_hit             (aln_hit),
        .aln_way             (aln_way),
        .view_data           (view_data),
        .view_syndrome       (view_syndrome),
        .stage_valid         (store_stage_valid),
        .stage_line          (store_stage_line),
        .ram_be              (store_ram_be),
        .merge_to_psw        (merge_to_psw),
        .psw_valid           (psw_valid),
        .psw_line            (psw_line),
        .psw_way             (psw_way),
        .psw_entry           (psw_entry),
        .psw_data            (psw_data),
        .psw_ecc             (psw_ecc),
        .psw_poison          (psw_poison),
        .miss_valid          (store_miss),
        .miss_next           (store_miss_next),
        .hit_valid           (store_hit),
        .miss_line           (store_miss_line),
        .miss_be             (store_miss_be),
        .miss_data           (store_miss_data),
        .miss_reserved       (store_miss_reserved),
        .event_corrected     (store_event_corrected),
        .event_uncorrectable (store_event_uncorrectable),
        .event_line          (store_event_line)
    );

    assign store_flight_valid = {psw_valid, store_stage_valid};

    // Stores from RAM to the pending store write as they will stand in the next cycle, for
    // the set hazards that are compared a cycle ahead
    assign store_next_valid = {merge_to_psw, store_stage_valid[2:0], store_grant};
    assign store_next_index[0] = head_line[8:0];
    assign store_next_index[1] = store_stage_line[0][8:0];
    assign store_next_index[2] = store_stage_line[1][8:0];
    assign store_next_index[3] = store_stage_line[2][8:0];
    assign store_next_index[4] = store_stage_line[3][8:0];

    // Loads check the queue and the store in RAM; later stores reach the bypass in time
    assign older_store_valid = {store_stage_valid[0], queue_older_valid};
    assign older_store_line = {store_stage_line[0], queue_older_line};
    assign older_store_be = {store_ram_be, queue_older_be};

    // ARBITRATION
    dcu_arbiter u_arbiter (
        .clk                  (clk),
        .rst_n                (rst_sync_n),
        .init_active_next     (init_active_next),
        .psw_valid_next       (merge_to_psw),
        .psw_bank_next        (store_stage_line[3][0]),
        .engine_valid_next    (engine_request_next),
        .eviction_ready       (evict_ready),
        .engine_bank_next     (lock_next_index[0]),
        .store_request_held   (store_request_held),
        .store_reserve_held   (reserve_valid_held),
        .store_bank_held      (store_bank_held),
        .init_active          (init_active),
        .init_set             (init_set),
        .psw_set              (psw_line[8:1]),
        .psw_way              (psw_way),
        .psw_entry            (psw_entry),
        .psw_data             (psw_data),
        .psw_ecc              (psw_ecc),
        .engine_set           (engine_set),
        .engine_kind          (engine_kind),
        .engine_way           (engine_way),
        .engine_tag_mask      (engine_tag_mask),
        .engine_entry         (engine_entry),
        .engine_data          (engine_data),
        .engine_ecc           (engine_ecc),
        .engine_grant         (engine_grant),
        .store_set            (head_line[8:1]),
        .store_grant          (store_grant),
        .load_valid           (load_arb_valid),
        .load_needs           (load_arb_needs),
        .load_index           (load_arb_index),
        .load_grant           (load_grant),
        .bank_addr            (bank_addr),
        .bank_read            (bank_read),
        .bank_tag_write       (bank_tag_write),
        .bank_tag_write_data  (bank_tag_write_data),
        .bank_tag_write_mask  (bank_tag_write_mask),
        .bank_way_write       (bank_way_write),
        .bank_line_write_data (bank_line_write_data),
        .bank_ecc_write_data  (bank_ecc_write_data),
        .bank_read_load0      (bank_read_load0),
        .bank_read_load1      (bank_read_load1),
        .bank_read_store      (bank_read_store),
        .bank_read_engine     (bank_read_engine)
    );

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (bank_read_store[bank]) begin
                access_line[bank] = head_line;
            end else if (bank_read_load0[bank]) begin
                access_line[bank] = load_arb_line[0][bank];
            end else if (bank_read_load1[bank]) begin
                access_line[bank] = load_arb_line[1][bank];
            end else begin
                access_line[bank] = {19'h0, engine_set, engine_bank};
            end
        end
    end

    // MEMORY-TEST WRITE PATH
    // While granted, the memory-test address and write data replace the functional values. The
    // wrappers wire the same nets to the BIST pins, so no second address and data bus enters the channels.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (bist_enable) begin
                macro_addr[bank] = bist_addr;
                macro_tag_write_data[bank] = bist_write_data[47:0];
                macro_tag_write_mask[bank] = bist_write_mask[47:0];
                macro_line_write_data[bank] = {bist_write_data, bist_write_data};
                macro_ecc_write_data[bank] = bist_write_data[15:0];
            end else begin
                macro_addr[bank] = bank_addr[bank];
                macro_tag_write_data[bank] = bank_tag_write_data[bank];
                macro_tag_write_mask[bank] = bank_tag_write_mask[bank];
                macro_line_write_data[bank] = bank_line_write_data[bank];
                macro_ecc_write_data[bank] = bank_ecc_write_data[bank];
            end
        end
    end

    // BANKS
    dcu_bank u_bank0 (
        .clk             (clk),
        .addr            (macro_addr[0]),
        .read            (bank_read[0]),
        .tag_write       (bank_tag_write[0]),
        .tag_write_data  (macro_tag_write_data[0]),
        .tag_write_mask  (macro_tag_write_mask[0]),
        .way_write       (bank_way_write[0]),
        .line_write_data (macro_line_write_data[0]),
        .ecc_write_data  (macro_ecc_write_data[0]),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[6:0]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask),
        .ram_tag         (ram_tag[0]),
        .parity_enable   (cfg_parity_enable),
        .force_way_valid (force_way_valid[0]),
        .force_way       (force_way[0]),
        .choose_victim   (choose_victim[0]),
        .replace_way     (engine_way),
        .way_lock        (cfg_way_lock),
        .victim_none     (victim_none[0]),
        .hit             (bank_hit[0]),
        .parity_error    (bank_parity_error[0]),
        .entry           (bank_entry[0]),
        .selected_way    (bank_selected_way[0]),
        .selected_dirty  (bank_selected_dirty[0]),
        .way_data        (bank_way_data[0]),
        .way_code        (bank_way_code[0]),
        .way_check       (bank_way_check[0])
    );

    dcu_bank u_bank1 (
        .clk             (clk),
        .addr            (macro_addr[1]),
        .read            (bank_read[1]),
        .tag_write       (bank_tag_write[1]),
        .tag_write_data  (macro_tag_write_data[1]),
        .tag_write_mask  (macro_tag_write_mask[1]),
        .way_write       (bank_way_write[1]),
        .line_write_data (macro_line_write_data[1]),
        .ecc_write_data  (macro_ecc_write_data[1]),
        .bist_enable     (bist_enable),
        .bist_select     (bist_select[13:7]),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_write_mask (bist_write_mask),
        .ram_tag         (ram_tag[1]),
        .parity_enable   (cfg_parity_enable),
        .force_way_valid (force_way_valid[1]),
        .force_way       (force_way[1]),
        .choose_victim   (choose_victim[1]),
        .replace_way     (engine_way),
        .way_lock        (cfg_way_lock),
        .victim_none     (victim_none[1]),
        .hit             (bank_hit[1]),
        .parity_error    (bank_parity_error[1]),
        .entry           (bank_entry[1]),
        .selected_way    (bank_selected_way[1]),
        .selected_dirty  (bank_selected_dirty[1]),
        .way_data        (bank_way_data[1]),
        .way_code        (bank_way_code[1]),
        .way_check       (bank_way_check[1])
    );

    // BANK PIPELINES
    dcu_lookup #(
        .LFB_COUNT (LFB_COUNT)
    ) u_lookup0 (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .ecc_enable         (cfg_ecc_enable),
        .read_load0         (bank_read_load0[0]),
        .read_load1         (bank_read_load1[0]),
        .read_store         (bank_read_store[0]),
        .read_engine        (bank_read_engine[0]),
        .access_line        (access_line[0]),
        .access_way         (engine_way),
        .access_choose      (engine_choose),
        .lfb_live           (lfb_live),
        .lfb_line           (lfb_line),
        .lfb_data           (lfb_data),
        .lfb_referenced     (lookup_lfb_referenced[0]),
        .psw_valid          (psw_valid),
        .psw_line           (psw_line),
        .psw_data           (psw_data),
        .psw_poison         (psw_poison),
        .merge_to_psw       (merge_to_psw),
        .merge_line         (store_stage_line[3]),
        .ram_tag            (ram_tag[0]),
        .sel_line           (sel_line[0]),
        .force_way_valid    (force_way_valid[0]),
        .force_way          (force_way[0]),
        .choose_victim      (choose_victim[0]),
        .victim_none        (victim_none[0]),
        .hit                (bank_hit[0]),
        .parity_error       (bank_parity_error[0]),
        .entry              (bank_entry[0]),
        .selected_way       (bank_selected_way[0]),
        .selected_dirty     (bank_selected_dirty[0]),
        .way_data           (bank_way_data[0]),
        .way_code           (bank_way_code[0]),
        .way_check          (bank_way_check[0]),
        .lru_update         (lru_hit_update[0]),
        .lru_set            (lru_hit_set[0]),
        .lru_way            (lru_hit_way[0]),
        .aln_load0          (aln_load0[0]),
        .aln_load1          (aln_load1[0]),
        .aln_store          (aln_store[0]),
        .aln_engine         (aln_engine[0]),
        .aln_line           (aln_line[0]),
        .aln_hit            (aln_hit[0]),
        .aln_way            (aln_way[0]),
        .aln_victim_none    (aln_victim_none[0]),
        .aln_dirty          (aln_dirty[0]),
        .aln_entry          (aln_entry[0]),
        .aln_parity_error   (aln_parity_error[0]),
        .aln_lfb_hit        (aln_lfb_hit[0]),
        .aln_lfb_any        (aln_lfb_any[0]),
        .view_data          (view_data[0]),
        .view_syndrome      (view_syndrome[0]),
        .view_correctable   (view_correctable[0]),
        .view_uncorrectable (view_uncorrectable[0]),
        .victim_data        (victim_view_data[0]),
        .victim_syndrome    (victim_view_syndrome[0]),
        .capture_select_next (capture_select_next[6:0]),
        .bist_read_data     (bank_bist_read_data[0])
    );

    dcu_lookup #(
        .LFB_COUNT (LFB_COUNT)
    ) u_lookup1 (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .ecc_enable         (cfg_ecc_enable),
        .read_load0         (bank_read_load0[1]),
        .read_load1         (bank_read_load1[1]),
        .read_store         (bank_read_store[1]),
        .read_engine        (bank_read_engine[1]),
        .access_line        (access_line[1]),
        .access_way         (engine_way),
        .access_choose      (engine_choose),
        .lfb_live           (lfb_live),
        .lfb_line           (lfb_line),
        .lfb_data           (lfb_data),
        .lfb_referenced     (lookup_lfb_referenced[1]),
        .psw_valid          (psw_valid),
        .psw_line           (psw_line),
        .psw_data           (psw_data),
        .psw_poison         (psw_poison),
        .merge_to_psw       (merge_to_psw),
        .merge_line         (store_stage_line[3]),
        .ram_tag            (ram_tag[1]),
        .sel_line           (sel_line[1]),
        .force_way_valid    (force_way_valid[1]),
        .force_way          (force_way[1]),
        .choose_victim      (choose_victim[1]),
        .victim_none        (victim_none[1]),
        .hit                (bank_hit[1]),
        .parity_error       (bank_parity_error[1]),
        .entry              (bank_entry[1]),
        .selected_way       (bank_selected_way[1]),
        .selected_dirty     (bank_selected_dirty[1]),
        .way_data           (bank_way_data[1]),
        .way_code           (bank_way_code[1]),
        .way_check          (bank_way_check[1]),
        .lru_update         (lru_hit_update[1]),
        .lru_set            (lru_hit_set[1]),
        .lru_way            (lru_hit_way[1]),
        .aln_load0          (aln_load0[1]),
        .aln_load1          (aln_load1[1]),
        .aln_store          (aln_store[1]),
        .aln_engine         (aln_engine[1]),
        .aln_line           (aln_line[1]),
        .aln_hit            (aln_hit[1]),
        .aln_way            (aln_way[1]),
        .aln_victim_none    (aln_victim_none[1]),
        .aln_dirty          (aln_dirty[1]),
        .aln_entry          (aln_entry[1]),
        .aln_parity_error   (aln_parity_error[1]),
        .aln_lfb_hit        (aln_lfb_hit[1]),
        .aln_lfb_any        (aln_lfb_any[1]),
        .view_data          (view_data[1]),
        .view_syndrome      (view_syndrome[1]),
        .view_correctable   (view_correctable[1]),
        .view_uncorrectable (view_uncorrectable[1]),
        .victim_data        (victim_view_data[1]),
        .victim_syndrome    (victim_view_syndrome[1]),
        .capture_select_next (capture_select_next[13:7]),
        .bist_read_data     (bank_bist_read_data[1])
    );

    // Tag parity errors seen by loads and stores are marked by the fill path
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            lookup_active[bank] = aln_load0[bank] | aln_load1[bank] | aln_store[bank];
            mark_request[bank] = lookup_active[bank] & (|aln_parity_error[bank]);
            mark_set[bank] = aln_line[bank][8:1];
        end
    end

    // REPLACEMENT STATE
    dcu_lru u_lru (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .init_active  (init_active),
        .init_set     (init_set),
        .hit_update   (lru_hit_update),
        .hit_set      (lru_hit_set),
        .hit_next_way ({bank_hit[1][0], bank_hit[0][0]}),
        .fill_update  (fill_update),
        .fill_bank    (fill_bank),
        .fill_set     (fill_set),
        .fill_way     (fill_way),
        .read_load    (lru_load),
        .read_bank    (lru_bank),
        .read_set     (lru_set),
        .read_way     (lru_way)
    );

    // A lookup that hits selects the way that hit, so the next way is way 0's hit, which is taken
    // from the bank ahead of the way select's fan-out.
    lru_hit_way_0: assert property (@(posedge clk) !rst_sync_n | ~lru_hit_update[0] | (lru_hit_way[0] == bank_hit[0][0]));
    lru_hit_way_1: assert property (@(posedge clk) !rst_sync_n | ~lru_hit_update[1] | (lru_hit_way[1] == bank_hit[1][0]));

    // LINE-FILL BUFFERS
    dcu_fill #(
        .LFB_COUNT (LFB_COUNT)
    ) u_fill (
        .clk                   (clk),
        .rst_n                 (rst_sync_n),
        .scan_en               (scan_en),
        .alloc_enable          (cfg_alloc_enable),
        .drain                 (drain),
        .fill_req_valid        (fill_req_valid),
        .fill_req_ready        (fill_req_ready),
        .fill_req_addr         (fill_req_addr),
        .fill_req_id           (fill_req_id),
        .fill_valid            (fill_valid),
        .fill_ready            (fill_ready),
        .fill_id               (fill_id),
        .fill_beat             (fill_beat),
        .fill_poison           (fill_poison),
        .fill_data             (fill_data),
        .lfb_live              (lfb_live),
        .lfb_line              (lfb_line),
        .lfb_data              (lfb_data),
        .lfb_byte_valid        (lfb_byte_valid),
        .lfb_byte_valid_held   (lfb_byte_valid_held),
        .lfb_beat_half         (lfb_beat_half),
        .lfb_poison            (lfb_poison),
        .lfb_referenced        (lookup_lfb_referenced[0] | lookup_lfb_referenced[1]),
        .lfb_busy              (lfb_busy),
        .reserve_request       (head_valid),
        .reserve_valid_held    (reserve_valid_held),
        .reserve_onehot        (reserve_onehot),
        .store_grant           (store_grant),
        .store_miss            (store_miss),
        .store_miss_next       (store_miss_next),
        .store_hit             (store_hit),
        .store_line            (store_miss_line),
        .store_line_next       (store_stage_line[2]),
        .store_be              (store_miss_be),
        .store_data            (store_miss_data),
        .store_reserved        (store_miss_reserved),
        .store_in_flight       (|store_stage_valid),
        .load_alloc_request    (load_alloc_request),
        .load_alloc_bank       (load_alloc_bank),
        .bank_line             (aln_line),
        .bank_line_next        (sel_line),
        .load_alloc_granted    (load_alloc_granted),
        .load_read_hit         (load_read_hit[0] | load_read_hit[1]),
        .lfb_fill_ready        (lfb_fill_ready),
        .lfb_no_alloc          (lfb_no_alloc),
        .lfb_stored            (lfb_stored),
        .lfb_writeback         (lfb_writeback),
        .engine_take           (engine_take),
        .engine_written        (engine_written),
        .engine_keep           (engine_keep),
        .engine_writeback_done (engine_writeback_done),
        .victim_valid          (victim_held_valid),
        .victim_line           (victim_held_line),
        .ld_wake               (ld_wake)
    );

    // FILL PATH
    dcu_engine #(
        .LFB_COUNT (LFB_COUNT)
    ) u_engine (
        .clk                   (clk),
        .rst_n                 (rst_sync_n),
        .enable                (engine_enable),
        .way_lock              (cfg_way_lock),
        .lfb_fill_ready        (lfb_fill_ready),
        .lfb_no_alloc          (lfb_no_alloc),
        .lfb_stored            (lfb_stored),
        .lfb_writeback         (lfb_writeback),
        .lfb_line              (lfb_line),
        .lfb_data              (lfb_data),
        .lfb_poison            (lfb_poison),
        .engine_take           (engine_take),
        .engine_written        (engine_written),
        .engine_keep           (engine_keep),
        .engine_writeback_done (engine_writeback_done),
        .lru_load              (lru_load),
        .lru_bank              (lru_bank),
        .lru_set               (lru_set),
        .lru_way               (lru_way),
        .fill_update           (fill_update),
        .fill_bank             (fill_bank),
        .fill_set              (fill_set),
        .fill_way              (fill_way),
        .repair_request        (repair_request),
        .repair_line           (repair_line),
        .repair_way            (repair_way),
        .mark_request          (mark_request),
        .mark_set              (mark_set),
        .drain_walk_request    (drain_walk_request),
        .drain_walk_done       (drain_walk_done),
        .release_command       (cmd_release_marked),
        .request_valid_next    (engine_request_next),
        .request_bank          (engine_bank),
        .request_set           (engine_set),
        .request_kind          (engine_kind),
        .request_way           (engine_way),
        .request_choose        (engine_choose),
        .request_tag_mask      (engine_tag_mask),
        .request_entry         (engine_entry),
        .request_data          (engine_data),
        .request_ecc           (engine_ecc),
        .grant                 (engine_grant),
        .aln_engine            (aln_engine),
        .aln_way               (aln_way),
        .aln_victim_none       (aln_victim_none),
        .aln_entry             (aln_entry),
        .aln_parity_error      (aln_parity_error),
        .victim_view_data      (victim_view_data),
        .victim_view_syndrome  (victim_view_syndrome),
        .store_next_valid      (store_next_valid),
        .store_next_index      (store_next_index),
        .lock_valid_next       (lock_valid_next),
        .lock_next_index       (lock_next_index),
        .victim_busy           (victim_busy),
        .victim_busy_next      (victim_busy_next),
        .victim_load_array     (victim_load_array),
        .victim_select_array   (victim_select_array),
        .victim_quiet          (victim_quiet),
        .victim_array_line     (victim_array_line),
        .victim_array_data     (victim_array_data),
        .victim_array_syndrome (victim_array_syndrome),
        .victim_load_buffer    (victim_load_buffer),
        .victim_buffer_line    (victim_buffer_line),
        .victim_buffer_data    (victim_buffer_data),
        .victim_buffer_poison  (victim_buffer_poison),
        .event_parity          (engine_event_parity),
        .idle                  (engine_idle)
    );

    dcu_victim u_victim (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .load_array          (victim_load_array),
        .select_array        (victim_select_array),
        .load_quiet          (victim_quiet),
        .array_line          (victim_array_line),
        .array_data          (victim_array_data),
        .array_syndrome      (victim_array_syndrome),
        .load_buffer         (victim_load_buffer),
        .buffer_line         (victim_buffer_line),
        .buffer_data         (victim_buffer_data),
        .buffer_poison       (victim_buffer_poison),
        .busy                (victim_busy),
        .busy_next           (victim_busy_next),
        .held_valid          (victim_held_valid),
        .held_line           (victim_held_line),
        .evict_valid         (evict_valid),
        .evict_ready         (evict_ready),
        .evict_addr          (evict_addr),
        .evict_beat          (evict_beat),
        .evict_poison        (evict_poison),
        .evict_data          (evict_data),
        .event_corrected     (victim_event_corrected),
        .event_uncorrectable (victim_event_uncorrectable),
        .event_free          (victim_event_free),
        .event_line          (victim_event_line)
    );

    // ERROR EVENTS
    dcu_events u_events (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .corrected           ({victim_event_corrected, store_event_corrected, load_event_corrected}),
        .uncorrectable       ({victim_event_uncorrectable, store_event_uncorrectable, load_event_uncorrectable}),
        .eviction_free       (victim_event_free),
        .uncorrectable_line  ({victim_event_line, store_event_line, load_event_line[1], load_event_line[0]}),
        .store_held_line     (psw_line),
        .parity              ({engine_event_parity,
                               lookup_active[1] & (|aln_parity_error[1]),
                               lookup_active[0] & (|aln_parity_error[0])}),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_parity        (event_parity),
        .event_first_valid   (event_first_valid),
        .event_first_addr    (event_first_addr)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 8'h00;

endmodule
