// Fixed-priority bank arbitration and the macro address, enable and write data of both banks.
module dcu_arbiter (
    input  logic              clk,
    input  logic              rst_n,

    // NEXT CYCLE'S REQUESTS OTHER THAN LOADS
    input  logic              init_active_next,
    input  logic              psw_valid_next,
    input  logic              psw_bank_next,
    input  logic [1:0]        engine_valid_next,    // [eviction port ready]
    input  logic              eviction_ready,
    input  logic              engine_bank_next,
    input  logic              store_request_held,   // as without a grant in this cycle
    input  logic              store_reserve_held,
    input  logic              store_bank_held,

    // TAG INITIALIZER
    input  logic              init_active,
    input  logic [7:0]        init_set,

    // PENDING STORE WRITE
    input  logic [7:0]        psw_set,
    input  logic              psw_way,
    input  logic [23:0]       psw_entry,
    input  logic [127:0]      psw_data,
    input  logic [15:0]       psw_ecc,

    // FILL PATH
    input  logic [7:0]        engine_set,
    input  logic [1:0]        engine_kind,      // 0 read, 1 tag write, 2 line write
    input  logic              engine_way,
    input  logic [1:0]        engine_tag_mask,
    input  logic [47:0]       engine_entry,
    input  logic [127:0]      engine_data,
    input  logic [15:0]       engine_ecc,
    output logic              engine_grant,

    // STORE LOOKUP
    input  logic [7:0]        store_set,
    output logic              store_grant,

    // LOADS
    input  logic [1:0]        load_valid,
    input  logic [1:0][1:0]   load_needs,       // [load][bank]
    input  logic [1:0][1:0][7:0] load_index,    // [load][bank]
    output logic [1:0]        load_grant,

    // BANK ACCESS
    output logic [1:0][7:0]   bank_addr,
    output logic [1:0]        bank_read,
    output logic [1:0]        bank_tag_write,
    output logic [1:0][47:0]  bank_tag_write_data,
    output logic [1:0][47:0]  bank_tag_write_mask,
    output logic [1:0][1:0]   bank_way_write,
    output logic [1:0][127:0] bank_line_write_data,
    output logic [1:0][15:0]  bank_ecc_write_data,
    output logic [1:0]        bank_read_load0,
    output logic [1:0]        bank_read_load1,
    output logic [1:0]        bank_read_store,
    output logic [1:0]        bank_read_engine
);

    localparam logic [1:0] KIND_READ = 2'd0;
    localparam logic [1:0] KIND_LINE_WRITE = 2'd2;

    logic [1:0] psw_next;
    logic [1:0][1:0] engine_next;          // [eviction port ready][bank]
    logic [1:0][1:0] engine_takes_choice;
    logic [1:0][1:0] store_takes_choice;
    logic [1:0][1:0] taken_choice;
    logic [1:0] store_next;
    logic [1:0] psw_takes;
    logic [1:0] psw_selected;
    logic [1:0] engine_takes;
    logic [1:0] store_takes;
    logic [1:0] load0_takes;
    logic [1:0] taken_before_load0;
    logic [1:0] taken_before_load1;
    logic [1:0] load1_default;

    // PRIORITY
    // Pending store write, fill path, store lookup, load 0, load 1. Every request but the
    // loads is known a cycle ahead, so its outcome is registered and this stage only
    // settles the loads. A losing crossing load still holds its other bank against load 1.
    // The fill path's request waits for the eviction port's ready, which comes from the south
    // edge, so the outcome is worked out for both values and the ready picks at the register.
    // The store lookup's request and reservation come as they stand without a grant in this
    // cycle, because a granted lookup has spent its reservation and cannot ask again at once.
    // The grant flops here drop it, so the grant does not go to the store queue and back.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            psw_next[bank] = psw_valid_next & (psw_bank_next == bank[0]);
            store_next[bank] = store_request_held & store_reserve_held & (store_bank_held == bank[0]) & ~|store_takes;
        end
        for (int ready = 0; ready < 2; ready++) begin
            for (int bank = 0; bank < 2; bank++) begin
                engine_next[ready][bank] = engine_valid_next[ready] & (engine_bank_next == bank[0]);
            end
            engine_takes_choice[ready] = {2{~init_active_next}} & engine_next[ready] & ~psw_next;
            store_takes_choice[ready] = {2{~init_active_next}} & store_next & ~psw_next & ~engine_next[ready];
            taken_choice[ready] = {2{init_active_next}} | psw_next | engine_next[ready] | store_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psw_takes <= 2'b00;
            psw_selected <= 2'b00;
            engine_takes <= 2'b00;
            store_takes <= 2'b00;
            taken_before_load0 <= 2'b11;
        end else begin
            psw_takes <= {2{~init_active_next}} & psw_next;
            engine_takes <= engine_takes_choice[eviction_ready];
            store_takes <= store_takes_choice[eviction_ready];
            taken_before_load0 <= taken_choice[eviction_ready];
            psw_selected <= psw_next;
        end
    end

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            taken_before_load1[bank] = taken_before_load0[bank] | (load_valid[0] & load_needs[0][bank]);
        end
    end

    assign engine_grant = |engine_takes;
    assign store_grant = |store_takes;
    assign load_grant[0] = load_valid[0] & ~|(load_needs[0] & taken_before_load0);
    assign load_grant[1] = load_valid[1] & ~|(load_needs[1] & taken_before_load1);

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            load0_takes[bank] = load_grant[0] & load_needs[0][bank];
            bank_read_load0[bank] = load0_takes[bank];
            bank_read_load1[bank] = load_grant[1] & load_needs[1][bank];
            bank_read_store[bank] = store_takes[bank];
            bank_read_engine[bank] = engine_takes[bank] & (engine_kind == KIND_READ);
        end
    end

    // MACRO CONTROLS
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_read[bank] = bank_read_load0[bank] | bank_read_load1[bank] | bank_read_store[bank] | bank_read_engine[bank];

            // The sources are one-hot by priority, so the address is an AND-OR of registered
            // values rather than a chain of muxes. Load 1's index is the idle default.
            load1_default[bank] = ~(init_active | psw_takes[bank] | engine_takes[bank] | store_takes[bank] | load0_takes[bank]);
            bank_addr[bank] = ({8{init_active}} & init_set) |
                              ({8{psw_takes[bank]}} & psw_set) |
                              ({8{engine_takes[bank]}} & engine_set) |
                              ({8{store_takes[bank]}} & store_set) |
                              ({8{load0_takes[bank]}} & load_index[0][bank]) |
                              ({8{load1_default[bank]}} & load_index[1][bank]);

            bank_tag_write[bank] = init_active | psw_takes[bank] | (engine_takes[bank] & (engine_kind != KIND_READ));
            bank_way_write[bank][0] = (psw_takes[bank] & ~psw_way) | (engine_takes[bank] & (engine_kind == KIND_LINE_WRITE) & ~engine_way);
            bank_way_write[bank][1] = (psw_takes[bank] & psw_way) | (engine_takes[bank] & (engine_kind == KIND_LINE_WRITE) & engine_way);

            // Write data is selected by its own copy of the pending store write's bank match,
            // which differs from psw_takes only during tag initialization, when no line is
            // written. This keeps the wide data fan-out off the enables.
            if (init_active) begin
                bank_tag_write_data[bank] = 48'h0;
                bank_tag_write_mask[bank] = {48{1'b1}};
            end else if (psw_selected[bank]) begin
                bank_tag_write_data[bank] = {psw_entry, psw_entry};
                bank_tag_write_mask[bank] = {{24{psw_way}}, {24{~psw_way}}};
            end else begin
                bank_tag_write_data[bank] = engine_entry;
                bank_tag_write_mask[bank] = {{24{engine_tag_mask[1]}}, {24{engine_tag_mask[0]}}};
            end

            bank_line_write_data[bank] = psw_selected[bank] ? psw_data : engine_data;
            bank_ecc_write_data[bank] = psw_selected[bank] ? psw_ecc : engine_ecc;
        end
    end

endmodule
