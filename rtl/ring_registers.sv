// Message handling and register file of the ring node, on ring_clk.
module ring_registers #(
    parameter logic [5:0] RING_NODE = 6'h05
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    output logic [7:0]  settings,       // command, way lock, control
    input  logic        settings_load,
    input  logic [76:0] snapshot        // first valid, first address, three counts
);

    localparam logic [1:0] KIND_READ = 2'b01;
    localparam logic [1:0] KIND_WRITE = 2'b10;
    localparam logic [1:0] KIND_RESPONSE = 2'b11;

    localparam logic [7:0] REG_CONTROL = 8'h00;
    localparam logic [7:0] REG_WAY_LOCK = 8'h01;
    localparam logic [7:0] REG_CORRECTED = 8'h02;
    localparam logic [7:0] REG_UNCORRECTABLE = 8'h03;
    localparam logic [7:0] REG_PARITY = 8'h04;
    localparam logic [7:0] REG_FIRST_LOW = 8'h05;
    localparam logic [7:0] REG_FIRST_HIGH = 8'h06;
    localparam logic [7:0] REG_COMMAND = 8'h07;

    logic [1:0]  kind;
    logic [7:0]  register;
    logic        for_this_node;
    logic        read_request;
    logic        write_request;
    logic [15:0] read_value;

    logic [3:0]  control;
    logic [1:0]  way_lock;
    logic [1:0]  command_pending;

    // MESSAGE DECODE
    assign kind = ring_in_data[31:30];
    assign register = ring_in_data[23:16];
    assign for_this_node = ring_in_valid & (ring_in_data[29:24] == RING_NODE);
    assign read_request = for_this_node & (kind == KIND_READ);
    assign write_request = for_this_node & (kind == KIND_WRITE);

    // SETTINGS REGISTERS
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control <= 4'b0111;
            way_lock <= 2'b00;
        end else if (write_request) begin
            if (register == REG_CONTROL) begin
                control <= ring_in_data[3:0];
            end
            if (register == REG_WAY_LOCK) begin
                way_lock <= ring_in_data[1:0];
            end
        end
    end

    // Commands wait here for the next settings transfer and leave with it exactly once.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            command_pending <= 2'b00;
        end else if (write_request && register == REG_COMMAND) begin
            command_pending <= (settings_load ? 2'b00 : command_pending) | ring_in_data[1:0];
        end else if (settings_load) begin
            command_pending <= 2'b00;
        end
    end

    assign settings = {command_pending, way_lock, control};

    // READ MUX
    always_comb begin
        case (register)
            REG_CONTROL: read_value = {12'h000, control};
            REG_WAY_LOCK: read_value = {14'h0000, way_lock};
            REG_CORRECTED: read_value = snapshot[15:0];
            REG_UNCORRECTABLE: read_value = snapshot[31:16];
            REG_PARITY: read_value = snapshot[47:32];
            REG_FIRST_LOW: read_value = snapshot[63:48];
            REG_FIRST_HIGH: read_value = {snapshot[76], 3'b000, snapshot[75:64]};
            default: read_value = 16'h0000;
        endcase
    end

    // RING OUTPUT
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'h0000_0000;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (read_request) begin
                ring_out_data <= {KIND_RESPONSE, ring_in_data[29:16], read_value};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
