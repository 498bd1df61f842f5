// Unit testbench of the ring node: messages, both crossings and each reset.
`timescale 1ns/1ps

module ring_node_tb;

    localparam real CLK_PERIOD = 7.142;
    localparam real RING_PERIOD = 50.0;
    localparam logic [5:0] NODE = 6'h05;
    localparam logic [7:0] SETTINGS_DEFAULT = 8'h07;

    // Worst cases worked out for a transfer period of 6 ring_clk cycles plus 3 clk cycles of
    // synchronization, with a few ns of margin for the clock phase.
    localparam real SETTINGS_BOUND = 330.0;
    localparam real CLK_HOLD_OFF = 63.0 * CLK_PERIOD;
    localparam real RELEASE_BOUND = 800.0;
    localparam real RING_RELEASE_BOUND = 350.0;
    localparam real SNAPSHOT_BOUND = 560.0;
    localparam real COMMAND_BOUND = 330.0;

    // DUT AND CLOCKS
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        rst_sync_n;
    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = 32'h0;
    logic        ring_out_valid;
    logic [31:0] ring_out_data;
    logic        cfg_alloc_enable;
    logic        cfg_ecc_enable;
    logic        cfg_parity_enable;
    logic        cfg_retain;
    logic [1:0]  cfg_way_lock;
    logic        cmd_clear_logs;
    logic        cmd_release_marked;
    logic [1:0]  event_corrected = 2'b00;
    logic [1:0]  event_uncorrectable = 2'b00;
    logic [1:0]  event_parity = 2'b00;
    logic        event_first_valid = 1'b0;
    logic [31:4] event_first_addr = '0;

    real ring_stretch = 0.0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    // The low phase can be stretched to move ring_clk against clk.
    initial begin
        forever begin
            #(RING_PERIOD / 2.0 + ring_stretch);
            ring_stretch = 0.0;
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
        end
    end

    reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    ring_node dut (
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

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    function automatic real max_time(input real first, input real second);
        return (first > second) ? first : second;
    endfunction

    // RING SIDE MODEL
    // The node ignores messages until the third ring_clk edge after ring_rst_n rises, because
    // its reset synchronizer holds the logic in reset for two more edges.
    logic [3:0] model_control = 4'h7;
    logic [1:0] model_way_lock = 2'b00;
    int         ring_edges_since_release = 0;
    real        ring_release_time = 0.0;

    real        settings_time[$];
    logic [7:0] settings_value[$];

    function automatic logic [7:0] model_settings();
        return {2'b00, model_way_lock, model_control};
    endfunction

    function automatic void log_settings();
        settings_time.push_back($realtime);
        settings_value.push_back(model_settings());
        while (settings_time.size() > 2 && settings_time[1] < $realtime - 2000.0) begin
            void'(settings_time.pop_front());
            void'(settings_value.pop_front());
        end
    endfunction

    // True when value was the ring's setting at some time in the window before now.
    function automatic bit settings_seen(input logic [7:0] value, input real window);
        for (int i = 0; i < settings_time.size(); i++) begin
            bit live_in_window;
            live_in_window = (i == settings_time.size() - 1) || (settings_time[i + 1] > $realtime - window);
            if (live_in_window && settings_value[i][5:0] == value[5:0]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    real ring_reset_time = -1.0e9;

    always @(negedge ring_rst_n) begin
        ring_reset_time = $realtime;
        model_control = 4'h7;
        model_way_lock = 2'b00;
        log_settings();
    end

    always @(posedge ring_rst_n) begin
        ring_edges_since_release = 0;
        ring_release_time = $realtime;
    end

    // CLK SIDE MODEL
    logic [15:0] model_count[3];
    logic        model_first_valid = 1'b0;
    logic [31:4] model_first_addr = '0;
    real         log_time[$];
    logic [15:0] log_value[$][7];

    function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {15'h0, increment};
        return sum[16] ? 16'hffff : sum[15:0];
    endfunction

    initial begin
        for (int i = 0; i < 3; i++) begin
            model_count[i] = 16'h0;
        end
    end

    always @(posedge clk or negedge rst_sync_n) begin
        logic [15:0] entry[7];
        if (!rst_sync_n) begin
            for (int i = 0; i < 3; i++) begin
                model_count[i] = 16'h0;
            end
            model_first_valid = 1'b0;
            model_first_addr = '0;
        end else begin
            if (cmd_clear_logs) begin
                for (int i = 0; i < 3; i++) begin
                    model_count[i] = 16'h0;
                end
                model_first_valid = 1'b0;
                model_first_addr = '0;
            end
            model_count[0] = saturate(model_count[0], event_corrected);
            model_count[1] = saturate(model_count[1], event_uncorrectable);
            model_count[2] = saturate(model_count[2], event_parity);
            if (event_first_valid && !model_first_valid) begin
                model_first_valid = 1'b1;
                model_first_addr = event_first_addr;
            end
        end
        entry[0] = {12'h0, model_control};
        entry[1] = {14'h0, model_way_lock};
        entry[2] = model_count[0];
        entry[3] = model_count[1];
        entry[4] = model_count[2];
        entry[5] = model_first_addr[19:4];
        entry[6] = {model_first_valid, 3'b000, model_first_addr[31:20]};
        log_time.push_back($realtime);
        log_value.push_back(entry);
        while (log_time.size() > 2 && log_time[1] < $realtime - 2000.0) begin
            void'(log_time.pop_front());
            void'(log_value.pop_front());
        end
    end

    real max_snapshot_age = 0.0;

    // True when register held value at some time in the window before now; records the age.
    function automatic bit log_seen(input int register, input logic [15:0] value, input real window);
        for (int i = log_time.size() - 1; i >= 0; i--) begin
            if (i < log_time.size() - 1 && log_time[i + 1] <= $realtime - window) begin
                return 1'b0;
            end
            if (log_value[i][register] == value) begin
                real age;
                age = (i == log_time.size() - 1) ? 0.0 : $realtime - log_time[i + 1];
                if (age > max_snapshot_age && window == SNAPSHOT_BOUND) begin
                    max_snapshot_age = age;
                end
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // RING MESSAGE CHECK
    logic        expect_valid = 1'b0;
    logic [31:0] expect_data = 32'h0;
    int          expect_register = -1;
    int          responses = 0;
    int          pass_throughs = 0;
    int          writes_applied = 0;
    real         max_settings_latency = 0.0;

    bit          clear_outstanding = 1'b0;
    bit          release_outstanding = 1'b0;
    real         clear_deadline = 0.0;
    real         release_deadline = 0.0;
    real         clear_write_time = -1.0e9;
    real         release_write_time = -1.0e9;
    real         last_clk_reset_time = -1.0e9;
    int          clear_pulses = 0;
    int          release_pulses = 0;
    int          clear_writes = 0;
    int          release_writes = 0;

    always @(posedge ring_clk) begin
        logic [1:0] kind;
        logic [7:0] register;
        bit         active;

        // output of the previous edge
        if (ring_rst_n) begin
            if (ring_out_valid !== expect_valid) begin
                fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
            end else if (expect_valid && expect_register < 0 && ring_out_data !== expect_data) begin
                fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
            end else if (expect_valid && expect_register >= 0) begin
                if (ring_out_data[31:16] !== expect_data[31:16]) begin
                    fail($sformatf("response header %h, expected %h", ring_out_data[31:16], expect_data[31:16]));
                end else if (expect_register >= 2 && expect_register <= 6) begin
                    // After ring_rst_n the copies read 0 until the first capture, and that first
                    // snapshot may have waited in the clk side for the whole ring reset.
                    bit  recent_reset;
                    real window;
                    recent_reset = ($realtime - ring_release_time) < 8.5 * RING_PERIOD;
                    window = SNAPSHOT_BOUND;
                    if ($realtime - ring_release_time < 14.5 * RING_PERIOD) begin
                        window = $realtime - ring_reset_time + SNAPSHOT_BOUND;
                    end
                    if ($realtime - clk_release_time < CLK_HOLD_OFF + SNAPSHOT_BOUND) begin
                        window = max_time(window, $realtime - last_clk_reset_time + SNAPSHOT_BOUND);
                    end
                    if (!(recent_reset && ring_out_data[15:0] == 16'h0)
                        && !log_seen(expect_register, ring_out_data[15:0], window)) begin
                        fail($sformatf("register %0d read %h, not a value of the last %0.0f ns", expect_register,
                                       ring_out_data[15:0], SNAPSHOT_BOUND));
                    end
                end else if (ring_out_data[15:0] !== expect_data[15:0]) begin
                    fail($sformatf("register %0d read %h, expected %h", expect_register, ring_out_data[15:0],
                                   expect_data[15:0]));
                end
                responses++;
            end
        end

        // this edge
        ring_edges_since_release++;
        active = ring_rst_n && ring_edges_since_release >= 3;
        kind = ring_in_data[31:30];
        register = ring_in_data[23:16];
        expect_valid = active && ring_in_valid;
        expect_data = ring_in_data;
        expect_register = -1;
        if (expect_valid && ring_in_data[29:24] == NODE && kind == 2'b01) begin
            expect_register = int'(register);
            expect_data[31:30] = 2'b11;
            case (register)
                8'h00: expect_data[15:0] = {12'h0, model_control};
                8'h01: expect_data[15:0] = {14'h0, model_way_lock};
                default: expect_data[15:0] = 16'h0;
            endcase
            if (register > 8'h06) begin
                expect_register = 7;
            end
        end else if (expect_valid) begin
            pass_throughs++;
        end
        if (expect_valid && ring_in_data[29:24] == NODE && kind == 2'b10) begin
            writes_applied++;
            if (register == 8'h00) begin
                model_control = ring_in_data[3:0];
            end
            if (register == 8'h01) begin
                model_way_lock = ring_in_data[1:0];
            end
            if (register == 8'h07 && ring_in_data[0]) begin
                clear_writes++;
                if (!clear_outstanding) begin
                    clear_deadline = $realtime + COMMAND_BOUND;
                end
                clear_outstanding = 1'b1;
                clear_write_time = $realtime;
            end
            if (register == 8'h07 && ring_in_data[1]) begin
                release_writes++;
                if (!release_outstanding) begin
                    release_deadline = $realtime + COMMAND_BOUND;
                end
                release_outstanding = 1'b1;
                release_write_time = $realtime;
            end
            if (model_settings() != settings_value[settings_value.size() - 1]) begin
                log_settings();
            end
        end
    end

    // CLK SIDE CHECKS
    logic [7:0] cfg_word;
    assign cfg_word = {2'b00, cfg_way_lock, cfg_retain, cfg_parity_enable, cfg_ecc_enable, cfg_alloc_enable};
    real clk_release_time = 0.0;

    always @(posedge rst_sync_n) begin
        clk_release_time = $realtime;
    end

    always @(negedge rst_n) begin
        last_clk_reset_time = $realtime;
    end

    bit clk_reset_seen = 1'b0;

    // After rst_n the clk side may take again the word that was in flight, and the next transfer
    // then follows a full handshake later, so the window reaches back to the reset.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            if (clk_reset_seen && (cfg_word !== SETTINGS_DEFAULT || cmd_clear_logs || cmd_release_marked)) begin
                fail("clk side not at defaults in reset");
            end
            clk_reset_seen = 1'b1;
        end else begin
            bit  after_release;
            real window;
            after_release = ($realtime - clk_release_time) <= RELEASE_BOUND;
            window = after_release ? $realtime - last_clk_reset_time + SETTINGS_BOUND : SETTINGS_BOUND;
            if (!ring_rst_n || $realtime - ring_release_time <= RING_RELEASE_BOUND) begin
                window = $realtime - ring_reset_time + SETTINGS_BOUND;
            end
            if (!(after_release && cfg_word == SETTINGS_DEFAULT) && !settings_seen(cfg_word, window)) begin
                fail($sformatf("cfg %h is no ring setting of the last %0.0f ns", cfg_word, SETTINGS_BOUND));
            end
        end

        // A pulse sooner than one ring_clk cycle after the latest write belongs to an earlier
        // write, so the latest one stays outstanding.
        if (cmd_clear_logs) begin
            clear_pulses++;
            if ($realtime > max_time(clear_write_time + COMMAND_BOUND, clk_release_time + RELEASE_BOUND)) begin
                fail("cmd_clear_logs without a command");
            end
            if ($realtime - clear_write_time >= RING_PERIOD) begin
                clear_outstanding = 1'b0;
            end else begin
                clear_deadline = max_time(clear_write_time + COMMAND_BOUND, clk_release_time + RELEASE_BOUND);
            end
        end
        if (cmd_release_marked) begin
            release_pulses++;
            if ($realtime > max_time(release_write_time + COMMAND_BOUND, clk_release_time + RELEASE_BOUND)) begin
                fail("cmd_release_marked without a command");
            end
            if ($realtime - release_write_time >= RING_PERIOD) begin
                release_outstanding = 1'b0;
            end else begin
                release_deadline = max_time(release_write_time + COMMAND_BOUND, clk_release_time + RELEASE_BOUND);
            end
        end
        if (clear_outstanding && rst_sync_n && $realtime > max_time(clear_deadline, clk_release_time + RELEASE_BOUND)) begin
            fail("clear command not applied in time");
            clear_outstanding = 1'b0;
        end
        if (release_outstanding && rst_sync_n && $realtime > max_time(release_deadline, clk_release_time + RELEASE_BOUND)) begin
            fail("release command not applied in time");
            release_outstanding = 1'b0;
        end
    end

    // A reset of the clk side delays a command still in flight until that side is released.
    always @(posedge rst_sync_n) begin
        if (clear_outstanding) begin
            clear_deadline = $realtime + RELEASE_BOUND;
        end
        if (release_outstanding) begin
            release_deadline = $realtime + RELEASE_BOUND;
        end
    end

    // A ring reset may drop a command that has not yet crossed.
    always @(negedge ring_rst_n) begin
        clear_outstanding = 1'b0;
        release_outstanding = 1'b0;
    end

    // HELD WORD STABILITY
    // Every capture must take a word that has been stable for a full cycle of the capturing clock.
    real settings_held_change = 0.0;
    real snapshot_held_change = 0.0;
    int  settings_captures = 0;
    int  snapshot_captures = 0;

    always @(dut.settings_held) begin
        settings_held_change = $realtime;
    end

    always @(dut.snapshot_held) begin
        snapshot_held_change = $realtime;
    end

    // A new request may start only after the receiver has dropped its acknowledge.
    always @(posedge clk) begin
        if (dut.u_snapshot_sender.load && dut.snapshot_acknowledge) begin
            fail("snapshot request raised while the ring side still acknowledges");
        end
    end

    always @(posedge ring_clk) begin
        if (dut.settings_load && dut.settings_acknowledge) begin
            fail("settings request raised while the clk side still acknowledges");
        end
    end

    always @(posedge clk) begin
        if (rst_sync_n && dut.u_settings_receiver.capture) begin
            settings_captures++;
            if ($realtime - settings_held_change < CLK_PERIOD) begin
                fail("settings word changed less than a clk cycle before its capture");
            end
        end
    end

    always @(posedge ring_clk) begin
        if (dut.ring_rst_sync_n && dut.u_snapshot_receiver.capture) begin
            snapshot_captures++;
            if ($realtime - snapshot_held_change < RING_PERIOD) begin
                fail("snapshot word changed less than a ring_clk cycle before its capture");
            end
        end
    end

    // STIMULUS
    int traffic_percent = 60;
    int event_percent = 30;
    bit event_first_enable = 1'b1;
    bit events_random = 1'b1;

    function automatic logic [31:0] random_message();
        logic [31:0] message;
        message = $urandom;
        if ($urandom_range(99) < 70) begin
            message[29:24] = NODE;
        end
        message[23:16] = ($urandom_range(99) < 90) ? 8'($urandom_range(7)) : 8'($urandom_range(255));
        // keep the commands rarer than the other writes
        if (message[31:30] == 2'b10 && message[23:16] == 8'h07 && $urandom_range(3) != 0) begin
            message[23:16] = 8'h00;
        end
        return message;
    endfunction

    always @(negedge ring_clk) begin
        ring_in_valid <= ($urandom_range(99) < traffic_percent);
        ring_in_data <= random_message();
    end

    always @(negedge clk) begin
        if (!events_random) begin
            // directed events from the sequence
        end else if ($urandom_range(99) < event_percent) begin
            event_corrected <= 2'($urandom);
            event_uncorrectable <= 2'($urandom);
            event_parity <= 2'($urandom);
            event_first_valid <= event_first_enable && ($urandom_range(7) == 0);
            event_first_addr <= 28'($urandom);
        end else begin
            event_corrected <= 2'b00;
            event_uncorrectable <= 2'b00;
            event_parity <= 2'b00;
            event_first_valid <= 1'b0;
        end
    end

    task automatic ring_cycles(input int count);
        repeat (count) @(posedge ring_clk);
    endtask

    task automatic move_phase();
        ring_stretch = $urandom_range(7141) / 1000.0;
    endtask

    // Sends one message in the next ring cycle and returns the node's output for it.
    task automatic ring_access(input logic [31:0] message, output logic valid, output logic [31:0] data);
        int saved_traffic;
        saved_traffic = traffic_percent;
        traffic_percent = 0;
        @(negedge ring_clk);
        #1;
        ring_in_valid <= 1'b1;
        ring_in_data <= message;
        @(posedge ring_clk);
        @(negedge ring_clk);
        valid = ring_out_valid;
        data = ring_out_data;
        traffic_percent = saved_traffic;
    endtask

    task automatic ring_read(input logic [7:0] register, output logic [15:0] value);
        logic        valid;
        logic [31:0] data;
        ring_access({2'b01, NODE, register, 16'h0}, valid, data);
        if (!valid || data[31:16] !== {2'b11, NODE, register}) begin
            fail($sformatf("read of register %h got %b %h", register, valid, data));
        end
        value = data[15:0];
    endtask

    task automatic ring_write(input logic [7:0] register, input logic [15:0] value);
        logic        valid;
        logic [31:0] data;
        ring_access({2'b10, NODE, register, value}, valid, data);
        if (!valid || data !== {2'b10, NODE, register, value}) begin
            fail($sformatf("write to register %h came out as %b %h", register, valid, data));
        end
    endtask

    // Waits for a quiet period so that both crossings have caught up.
    task automatic settle();
        int saved_traffic;
        int saved_events;
        saved_traffic = traffic_percent;
        saved_events = event_percent;
        traffic_percent = 0;
        event_percent = 0;
        ring_cycles(14);
        traffic_percent = saved_traffic;
        event_percent = saved_events;
    endtask

    task automatic check_logs_exact(input string where);
        logic [15:0] value;
        int          saved_events;
        int          saved_traffic;
        saved_events = event_percent;
        saved_traffic = traffic_percent;
        event_percent = 0;
        traffic_percent = 0;
        ring_cycles(14);
        for (int register = 2; register <= 6; register++) begin
            ring_read(8'(register), value);
            if (value !== log_value[log_value.size() - 1][register]) begin
                fail($sformatf("%s: register %0d reads %h, expected %h", where, register, value,
                               log_value[log_value.size() - 1][register]));
            end
        end
        event_percent = saved_events;
        traffic_percent = saved_traffic;
    endtask

    task automatic wait_settings_load();
        @(posedge ring_clk iff dut.settings_load);
    endtask

    task automatic wait_snapshot_load();
        @(posedge clk iff dut.u_snapshot_sender.load);
    endtask

    // Pulses one reset with the given length; the other domain keeps running.
    task automatic pulse_clk_reset(input real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input real length);
        ring_rst_n = 1'b0;
        #(length);
        ring_rst_n = 1'b1;
    endtask

    // Access in the first cycle in which the node takes messages again.
    task automatic first_access_after_ring_reset();
        logic [15:0] value;
        ring_cycles(2);
        ring_read(8'h00, value);
        if (value !== {12'h0, model_control}) begin
            fail($sformatf("first read after ring reset %h", value));
        end
    endtask

    // SEQUENCE
    int  sweep_steps;
    real max_clk_recovery = 0.0;
    real max_ring_recovery = 0.0;

    initial begin
        logic [15:0] value;
        logic        valid;
        logic [31:0] data;
        real         write_time;

        log_settings();
        traffic_percent = 0;
        event_percent = 0;

        // both resets at power-up
        #1.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(4.0 * RING_PERIOD + 3.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_cycles(14);

        // defaults and register map
        ring_read(8'h00, value);
        if (value !== 16'h0007) fail($sformatf("control reset value %h", value));
        ring_read(8'h01, value);
        if (value !== 16'h0000) fail($sformatf("way_lock reset value %h", value));
        for (int register = 2; register <= 8; register++) begin
            ring_read(8'(register), value);
            if (value !== 16'h0000) fail($sformatf("register %0d reset value %h", register, value));
        end
        ring_read(8'hff, value);
        if (value !== 16'h0000) fail("register ff does not read 0");

        // writes, including ignored bits and read-only registers
        ring_write(8'h00, 16'hfff8);
        ring_write(8'h01, 16'hfffe);
        ring_write(8'h02, 16'h1234);
        ring_write(8'h06, 16'h8fff);
        ring_write(8'h20, 16'hffff);
        ring_read(8'h00, value);
        if (value !== 16'h0008) fail($sformatf("control %h after write of fff8", value));
        ring_read(8'h01, value);
        if (value !== 16'h0002) fail($sformatf("way_lock %h after write of fffe", value));
        ring_read(8'h07, value);
        if (value !== 16'h0000) fail("command register does not read 0");
        settle();
        if (cfg_word !== 8'h28) fail($sformatf("cfg %h after writes, expected 28", cfg_word));

        // pass-through of other nodes and of responses
        ring_access({2'b01, 6'h04, 8'h00, 16'h5a5a}, valid, data);
        if (!valid || data !== {2'b01, 6'h04, 8'h00, 16'h5a5a}) fail("read for node 4 changed");
        ring_access({2'b10, 6'h06, 8'h00, 16'h0000}, valid, data);
        if (!valid || data !== {2'b10, 6'h06, 8'h00, 16'h0000}) fail("write for node 6 changed");
        ring_access({2'b11, NODE, 8'h00, 16'h1111}, valid, data);
        if (!valid || data !== {2'b11, NODE, 8'h00, 16'h1111}) fail("response to node 5 changed");
        ring_access({2'b00, NODE, 8'h00, 16'h2222}, valid, data);
        if (!valid || data !== {2'b00, NODE, 8'h00, 16'h2222}) fail("unused kind changed");
        ring_read(8'h00, value);
        if (value !== 16'h0008) fail("control changed by messages of other kinds");

        // write to clk-side latency, from the ring_clk edge that samples the write
        for (int trial = 0; trial < 60; trial++) begin
            move_phase();
            ring_cycles($urandom_range(6));
            ring_write(8'h01, {14'h0, 2'(trial)});
            write_time = $realtime - RING_PERIOD / 2.0;
            while (cfg_way_lock !== 2'(trial) && $realtime - write_time < 2.0 * SETTINGS_BOUND) begin
                @(posedge clk);
                #0.001;
            end
            if ($realtime - write_time > max_settings_latency) begin
                max_settings_latency = $realtime - write_time;
            end
            if ($realtime - write_time > SETTINGS_BOUND) begin
                fail($sformatf("way lock reached clk %0.1f ns after its write", $realtime - write_time));
            end
        end
        ring_write(8'h01, 16'h0002);
        settle();

        // error log: first address, counts, clear
        events_random = 1'b0;
        @(negedge clk);
        event_first_valid <= 1'b1;
        event_first_addr <= 28'habc_def1;
        event_uncorrectable <= 2'd3;
        @(negedge clk);
        event_first_addr <= 28'h123_4567;
        @(negedge clk);
        event_first_valid <= 1'b0;
        event_uncorrectable <= 2'd0;
        events_random = 1'b1;
        check_logs_exact("first address");
        ring_read(8'h05, value);
        if (value !== 16'hdef1) fail($sformatf("first_error_low %h", value));
        ring_read(8'h06, value);
        if (value !== 16'h8abc) fail($sformatf("first_error_high %h", value));
        ring_read(8'h03, value);
        if (value !== 16'd6) fail($sformatf("uncorrectable_count %0d, expected 6", value));
        ring_write(8'h07, 16'h0001);
        check_logs_exact("after clear");
        ring_read(8'h06, value);
        if (value !== 16'h0000) fail("first_error_high not cleared");

        // saturation at 16 bits
        events_random = 1'b0;
        @(negedge clk);
        event_corrected <= 2'd3;
        event_uncorrectable <= 2'd3;
        event_parity <= 2'd2;
        repeat (33000) @(negedge clk);
        event_corrected <= 2'd0;
        event_uncorrectable <= 2'd0;
        event_parity <= 2'd0;
        events_random = 1'b1;
        check_logs_exact("saturation");
        ring_read(8'h02, value);
        if (value !== 16'hffff) fail($sformatf("corrected_count %h after saturation", value));
        ring_read(8'h04, value);
        if (value !== 16'hffff) fail($sformatf("parity_count %h after saturation", value));
        ring_write(8'h07, 16'h0003);
        check_logs_exact("clear after saturation");

        // random traffic with both crossings busy
        traffic_percent = 60;
        event_percent = 30;
        repeat (20) begin
            move_phase();
            ring_cycles(100);
        end
        settle();
        check_logs_exact("random traffic");

        // rst_n alone, at 4 and at 1 clk cycles, started in each clk cycle of both transfers
        sweep_steps = 48;
        for (int length = 4; length >= 1; length -= 3) begin
            for (int step = 0; step < 2 * sweep_steps; step++) begin
                move_phase();
                ring_write(8'h07, 16'(1 + $urandom_range(2)));
                if (step < sweep_steps) begin
                    wait_settings_load();
                end else begin
                    wait_snapshot_load();
                end
                #((step % sweep_steps) * CLK_PERIOD + $urandom_range(999) / 1000.0);
                pulse_clk_reset(length * CLK_PERIOD);
                ring_cycles(24);
            end
            settle();
            check_logs_exact($sformatf("rst_n sweep, %0d cycles", length));
        end

        // ring_rst_n alone, at 4 and at 1 ring_clk cycles, started in each clk cycle of both transfers
        for (int length = 4; length >= 1; length -= 3) begin
            for (int step = 0; step < 2 * sweep_steps; step++) begin
                move_phase();
                ring_write(8'h07, 16'(1 + $urandom_range(2)));
                if (step < sweep_steps) begin
                    wait_settings_load();
                end else begin
                    wait_snapshot_load();
                end
                #((step % sweep_steps) * CLK_PERIOD + $urandom_range(999) / 1000.0);
                pulse_ring_reset(length * RING_PERIOD);
                first_access_after_ring_reset();
                ring_cycles(24);
            end
            settle();
            check_logs_exact($sformatf("ring_rst_n sweep, %0d cycles", length));
        end

        // both resets together at 4 ring_clk cycles
        for (int step = 0; step < 2 * sweep_steps; step++) begin
            move_phase();
            ring_write(8'h07, 16'(1 + $urandom_range(2)));
            if (step < sweep_steps) begin
                wait_settings_load();
            end else begin
                wait_snapshot_load();
            end
            #((step % sweep_steps) * CLK_PERIOD + $urandom_range(999) / 1000.0);
            fork
                pulse_clk_reset(4.0 * RING_PERIOD + $urandom_range(999) / 1000.0);
                pulse_ring_reset(4.0 * RING_PERIOD);
            join
            first_access_after_ring_reset();
            ring_cycles(24);
        end
        settle();
        check_logs_exact("both resets");

        // recovery times with the ring quiet, reset started in each clk cycle of a transfer
        traffic_percent = 0;
        event_percent = 0;
        for (int step = 0; step < 2 * sweep_steps; step++) begin
            real release_time;
            move_phase();
            ring_write(8'h00, (step < sweep_steps) ? 16'h0009 : 16'h000a);
            settle();
            #((step % sweep_steps) * CLK_PERIOD + $urandom_range(999) / 1000.0);
            if (step < sweep_steps) begin
                pulse_clk_reset(4.0 * CLK_PERIOD);
            end else begin
                pulse_ring_reset(4.0 * RING_PERIOD);
            end
            release_time = $realtime;
            while (cfg_word !== model_settings() && $realtime - release_time < 2000.0) begin
                @(posedge clk);
                #0.001;
            end
            if (cfg_word !== model_settings()) begin
                fail("settings did not recover after a reset");
            end
            if (step < sweep_steps && $realtime - release_time > max_clk_recovery) begin
                max_clk_recovery = $realtime - release_time;
            end
            if (step >= sweep_steps && $realtime - release_time > max_ring_recovery) begin
                max_ring_recovery = $realtime - release_time;
            end
        end
        ring_cycles(20);

        $display("settings captures %0d, snapshot captures %0d, responses %0d, pass-throughs %0d, writes %0d",
                 settings_captures, snapshot_captures, responses, pass_throughs, writes_applied);
        $display("commands: clear %0d writes %0d pulses, release %0d writes %0d pulses",
                 clear_writes, clear_pulses, release_writes, release_pulses);
        $display("FIGURE settings_latency_ns %0.1f", max_settings_latency);
        $display("FIGURE snapshot_age_ns %0.1f", max_snapshot_age);
        $display("FIGURE rst_n_recovery_ns %0.1f", max_clk_recovery);
        $display("FIGURE ring_rst_n_recovery_ns %0.1f", max_ring_recovery);
        if (settings_captures < 100 || snapshot_captures < 100 || responses < 100) begin
            fail("too little traffic crossed");
        end
        if (errors == 0) begin
            $display("PASS ring_node_tb");
            $finish;
        end else begin
            $display("FAIL ring_node_tb: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #(5.0e6);
        $display("FAIL ring_node_tb: watchdog");
        $fatal(1);
    end

endmodule
