// Victim line with its SEC-DED corrector and the eviction port.
module dcu_victim (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // LOAD FROM THE ARRAY OR A LINE-FILL BUFFER
    input  logic         load_array,
    input  logic         select_array,
    input  logic         load_quiet,
    input  logic [27:0]  array_line,
    input  logic [127:0] array_data,
    input  logic [15:0]  array_syndrome,
    input  logic         load_buffer,
    input  logic [27:0]  buffer_line,
    input  logic [127:0] buffer_data,
    input  logic [1:0]   buffer_poison,
    output logic         busy,
    output logic [1:0]   busy_next,            // [port ready]
    output logic [1:0]   held_valid,
    output logic [1:0][27:0] held_line,

    // EVICTION PORT
    output logic         evict_valid,
    input  logic         evict_ready,
    output logic [27:0]  evict_addr,
    output logic         evict_beat,
    output logic         evict_poison,
    output logic [63:0]  evict_data,

    // ERROR EVENTS
    output logic         event_corrected,      // counted when event_free is high
    output logic         event_uncorrectable,
    output logic         event_free,
    output logic [27:0]  event_line
);

    logic         victim_valid;
    logic         next_beat;
    logic [27:0]  victim_line;
    logic [127:0] victim_data;
    logic [15:0]  victim_syndrome;
    logic [1:0]   victim_poison;
    logic         victim_clock;
    logic         port_clock;
    logic         load;
    logic         victim_quiet;

    logic         send;
    logic         port_free;
    logic         last_beat;
    logic [1:0][63:0] flip;
    logic [1:0]   correctable;
    logic [1:0]   uncorrectable;
    logic [63:0]  corrected;
    logic [1:0]   word_poison;
    logic         beat_poison;

    // VICTIM LINE
    assign load = load_array | load_buffer;

    clock_gate u_victim_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (victim_clock)
    );

    always_ff @(posedge victim_clock) begin
        victim_line <= select_array ? array_line : buffer_line;
        victim_data <= select_array ? array_data : buffer_data;
        victim_syndrome <= select_array ? array_syndrome : 16'h0;
        victim_poison <= select_array ? 2'b00 : buffer_poison;
    end

    // The port's ready comes from the south edge late in the cycle, so it is the last term of
    // every decision that waits for it.
    assign port_free = ~evict_valid | evict_ready;
    assign send = victim_valid & port_free;
    assign last_beat = victim_valid & next_beat;

    always_ff @(posedge clk) begin
        if (load) begin
            victim_quiet <= select_array & load_quiet;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            victim_valid <= 1'b0;
            next_beat <= 1'b0;
        end else if (load) begin
            victim_valid <= 1'b1;
            next_beat <= 1'b0;
        end else if (send) begin
            victim_valid <= ~next_beat;
            next_beat <= ~next_beat;
        end
    end

    // CORRECTOR
    // Both words are decoded straight from the held syndrome, and the beat picks the result, so
    // the beat select is not in front of the decoder.
    for (genvar half = 0; half < 2; half++) begin : g_decode
        ecc_decode u_decode (
            .syndrome      (victim_syndrome[half*8 +: 8]),
            .flip          (flip[half]),
            .correctable   (correctable[half]),
            .uncorrectable (uncorrectable[half])
        );

        assign word_poison[half] = uncorrectable[half] | victim_poison[half];
    end

    assign corrected = next_beat ? (victim_data[127:64] ^ flip[1]) : (victim_data[63:0] ^ flip[0]);
    assign beat_poison = word_poison[next_beat];

    // EVICTION PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evict_valid <= 1'b0;
            evict_beat <= 1'b0;
            evict_poison <= 1'b0;
        end else if (send) begin
            evict_valid <= 1'b1;
            evict_beat <= next_beat;
            evict_poison <= beat_poison;
        end else if (evict_ready) begin
            evict_valid <= 1'b0;
        end
    end

    // The address and data load through a gate of their own, so that the port's ready meets one
    // gate pin rather than the enables of 92 flops.
    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock or negedge rst_n) begin
        if (!rst_n) begin
            evict_addr <= 28'h0;
            evict_data <= 64'h0;
        end else begin
            evict_addr <= victim_line;
            evict_data <= corrected;
        end
    end

    assign busy = victim_valid;
    // The next state is given for both values of the port's ready, which the arbiter's
    // registers take as their last select.
    assign busy_next[1] = load | (victim_valid & ~next_beat);
    assign busy_next[0] = busy_next[1] | (last_beat & evict_valid);
    assign held_valid = {evict_valid, victim_valid};
    assign held_line[0] = victim_line;
    assign held_line[1] = evict_addr;

    // One count per eviction, when beat 1 leaves. A repair does not count again the error that
    // caused it. The line and its syndrome hold until then, so both words are decoded here.
    // The events leave without the port's ready, which the counts take at their last select.
    assign event_corrected = last_beat & (|correctable) & ~victim_quiet;
    assign event_uncorrectable = last_beat & (|word_poison);
    assign event_free = port_free;
    assign event_line = victim_line;

    // The fill path loads the victim line only while it is empty
    victim_load_empty: assert property (@(posedge clk) !rst_n | ~load | ~victim_valid);

endmodule
