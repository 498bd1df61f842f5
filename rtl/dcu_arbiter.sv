// Fixed-priority bank arbitration and the macro address, enable and write data of both banks.
module dcu_arbiter (
    // TAG INITIALIZER
    input  logic              init_active,
    input  logic [7:0]        init_set,

    // PENDING STORE WRITE
    input  logic              psw_valid,
    input  logic              psw_bank,
    input  logic [7:0]        psw_set,
    input  logic              psw_way,
    input  logic [23:0]       psw_entry,
    input  logic [127:0]      psw_data,
    input  logic [15:0]       psw_ecc,

    // FILL PATH
    input  logic              engine_valid,
    input  logic              engine_bank,
    input  logic [7:0]        engine_set,
    input  logic [1:0]        engine_kind,      // 0 read, 1 tag write, 2 line write
    input  logic              engine_way,
    input  logic [1:0]        engine_tag_mask,
    input  logic [47:0]       engine_entry,
    input  logic [127:0]      engine_data,
    input  logic [15:0]       engine_ecc,
    output logic              engine_grant,

    // STORE LOOKUP
    input  logic              store_valid,
    input  logic              store_bank,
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

    logic [1:0] psw_takes;
    logic [1:0] engine_takes;
    logic [1:0] store_takes;
    logic [1:0] load0_takes;
    logic [1:0] taken_before_store;
    logic [1:0] taken_before_load0;
    logic [1:0] taken_before_load1;

    // PRIORITY
    // Pending store write, fill path, store lookup, load 0, load 1. A losing crossing
    // load still holds its other bank against load 1, to keep this stage shallow.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            psw_takes[bank] = ~init_active & psw_valid & (psw_bank == bank[0]);
            engine_takes[bank] = ~init_active & engine_valid & (engine_bank == bank[0]) & ~psw_takes[bank];
            taken_before_store[bank] = init_active | psw_takes[bank] | (engine_valid & (engine_bank == bank[0]));
            store_takes[bank] = store_valid & (store_bank == bank[0]) & ~taken_before_store[bank];
            taken_before_load0[bank] = taken_before_store[bank] | (store_valid & (store_bank == bank[0]));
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

            if (init_active) begin
                bank_addr[bank] = init_set;
            end else if (psw_takes[bank]) begin
                bank_addr[bank] = psw_set;
            end else if (engine_takes[bank]) begin
                bank_addr[bank] = engine_set;
            end else if (store_takes[bank]) begin
                bank_addr[bank] = store_set;
            end else if (load0_takes[bank]) begin
                bank_addr[bank] = load_index[0][bank];
            end else begin
                bank_addr[bank] = load_index[1][bank];
            end

            bank_tag_write[bank] = init_active | psw_takes[bank] | (engine_takes[bank] & (engine_kind != KIND_READ));
            bank_way_write[bank][0] = (psw_takes[bank] & ~psw_way) | (engine_takes[bank] & (engine_kind == KIND_LINE_WRITE) & ~engine_way);
            bank_way_write[bank][1] = (psw_takes[bank] & psw_way) | (engine_takes[bank] & (engine_kind == KIND_LINE_WRITE) & engine_way);

            if (init_active) begin
                bank_tag_write_data[bank] = 48'h0;
                bank_tag_write_mask[bank] = {48{1'b1}};
            end else if (psw_takes[bank]) begin
                bank_tag_write_data[bank] = {psw_entry, psw_entry};
                bank_tag_write_mask[bank] = {{24{psw_way}}, {24{~psw_way}}};
            end else begin
                bank_tag_write_data[bank] = engine_entry;
                bank_tag_write_mask[bank] = {{24{engine_tag_mask[1]}}, {24{engine_tag_mask[0]}}};
            end

            bank_line_write_data[bank] = psw_takes[bank] ? psw_data : engine_data;
            bank_ecc_write_data[bank] = psw_takes[bank] ? psw_ecc : engine_ecc;
        end
    end

endmodule
