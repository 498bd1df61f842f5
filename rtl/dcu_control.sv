// Tag initialization, port readiness and the memory-test drain and hand-over.
module dcu_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       retain,

    // MEMORY TEST HANDSHAKE
    input  logic       test_request,
    output logic       test_granted,

    // DRAIN STATUS
    input  logic       store_queue_empty,
    input  logic       store_pipe_idle,
    input  logic       lfb_busy,
    input  logic       engine_idle,
    input  logic       victim_idle,
    input  logic       fill_request_idle,
    output logic       drain,
    output logic       drain_walk_request,
    input  logic       drain_walk_done,

    // CONTROL OUTPUTS
    output logic       init_active,
    output logic       init_active_next,
    output logic [7:0] init_set,
    output logic       accept_enable,
    output logic       engine_enable,
    output logic       load_ready
);

    localparam logic [2:0] STATE_INIT = 3'd0;
    localparam logic [2:0] STATE_RUN = 3'd1;
    localparam logic [2:0] STATE_DRAIN = 3'd2;
    localparam logic [2:0] STATE_WALK = 3'd3;
    localparam logic [2:0] STATE_GRANTED = 3'd4;

    // Loads accepted up to the cycle that ready falls leave the pipeline within this many cycles
    localparam logic [3:0] DRAIN_CYCLES = 4'd8;

    logic [2:0] state;
    logic [2:0] state_next;
    logic [3:0] drain_count;
    logic       drained;

    assign drained = (drain_count == DRAIN_CYCLES) & store_queue_empty & store_pipe_idle & ~lfb_busy &
                     engine_idle & victim_idle & fill_request_idle;

    always_comb begin
        state_next = state;
        case (state)
            STATE_INIT: begin
                if (init_set == 8'hff) begin
                    state_next = STATE_RUN;
                end
            end
            STATE_RUN: begin
                if (test_request) begin
                    state_next = STATE_DRAIN;
                end
            end
            STATE_DRAIN: begin
                if (drained) begin
                    state_next = STATE_WALK;
                end
            end
            STATE_WALK: begin
                if (drain_walk_done & engine_idle & victim_idle) begin
                    state_next = STATE_GRANTED;
                end
            end
            STATE_GRANTED: begin
                if (~test_request) begin
                    state_next = retain ? STATE_RUN : STATE_INIT;
                end
            end
            default: begin
                state_next = STATE_INIT;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_INIT;
            init_set <= 8'h00;
            drain_count <= 4'h0;
            load_ready <= 1'b0;
        end else begin
            state <= state_next;
            if (state == STATE_INIT) begin
                init_set <= init_set + 8'h01;
            end
            if (state != STATE_DRAIN) begin
                drain_count <= 4'h0;
            end else if (drain_count != DRAIN_CYCLES) begin
                drain_count <= drain_count + 4'h1;
            end
            load_ready <= accept_enable;
        end
    end

    // NEXT-STATE DECODES
    // These equal state_next for the run and init codes, written out without the drain arms.
    // Those wait for every unit's idle flag, and accept_enable reaches the store queue's ready
    // and gate enables late in the cycle.
    assign accept_enable = ~test_request & (((state == STATE_INIT) & (init_set == 8'hff)) |
                                            (state == STATE_RUN) | ((state == STATE_GRANTED) & retain));
    assign init_active_next = ((state == STATE_INIT) & (init_set != 8'hff)) |
                              ((state == STATE_GRANTED) & ~test_request & ~retain) | (state > STATE_GRANTED);

    assign init_active = (state == STATE_INIT);
    assign engine_enable = (state == STATE_RUN) | (state == STATE_DRAIN) | (state == STATE_WALK);
    assign drain = (state == STATE_DRAIN);
    assign drain_walk_request = (state == STATE_WALK);
    assign test_granted = (state == STATE_GRANTED);

    next_decode: assert property (@(posedge clk) !rst_n |
                                  ((accept_enable == ((state_next == STATE_RUN) & ~test_request)) &
                                   (init_active_next == (state_next == STATE_INIT))));

endmodule
