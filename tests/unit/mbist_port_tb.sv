// Unit testbench of the memory-test port with the 14 macros and a model of the core's side.
`timescale 1ns/1ps

module mbist_port_tb;

    localparam real CLK_PERIOD = 7.142;
    localparam int  MACROS = 14;

    // Macro widths and offsets in capture_data, by macro number
    function automatic int macro_width(input int macro);
        case (macro % 7)
            4: return 48;
            5, 6: return 16;
            default: return 64;
        endcase
    endfunction

    function automatic int macro_offset(input int macro);
        int offset;
        offset = 0;
        for (int i = 0; i < macro; i++) begin
            offset += macro_width(i);
        end
        return offset;
    endfunction

    // DUT
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         rst_sync_n;
    logic         mbist_en = 1'b0;
    logic         mbist_ready;
    logic [3:0]   mbist_sel = 4'h0;
    logic [7:0]   mbist_addr = 8'h00;
    logic [63:0]  mbist_wdata = 64'h0;
    logic [63:0]  mbist_wmask = 64'h0;
    logic         mbist_we = 1'b0;
    logic         mbist_re = 1'b0;
    logic [63:0]  mbist_rdata;
    logic         test_request;
    logic         test_granted = 1'b0;
    logic         bist_enable;
    logic [13:0]  bist_select;
    logic         bist_write;
    logic         bist_read;
    logic [7:0]   bist_addr;
    logic [63:0]  bist_write_data;
    logic [63:0]  bist_write_mask;
    logic [671:0] capture_data;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_sync_n)
    );

    mbist_port dut (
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
        .capture_data    (capture_data)
    );

    // MACROS AND CAPTURE FLOPS
    // The functional ports stay idle, as the core keeps them while it grants the macros.
    logic [63:0] read_data[MACROS];
    logic [63:0] captured[MACROS];
    logic [MACROS-1:0] read_last;

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
        localparam int WIDTH = (macro % 7 == 4) ? 48 : ((macro % 7 >= 5) ? 16 : 64);

        if (WIDTH == 64) begin : g_data
            sram_data u_sram (
                .clk (clk), .enable (1'b0), .write (1'b0), .read (1'b0), .addr (8'h00),
                .write_data (64'h0), .write_mask (64'h0), .read_data (read_data[macro]),
                .bist_enable (bist_enable), .bist_select (bist_select[macro]), .bist_write (bist_write),
                .bist_read (bist_read), .bist_addr (bist_addr), .bist_write_data (bist_write_data),
                .bist_write_mask (bist_write_mask)
            );
        end else if (WIDTH == 48) begin : g_tag
            logic [47:0] tag_data;
            sram_tag u_sram (
                .clk (clk), .enable (1'b0), .write (1'b0), .read (1'b0), .addr (8'h00),
                .write_data (48'h0), .write_mask (48'h0), .read_data (tag_data),
                .bist_enable (bist_enable), .bist_select (bist_select[macro]), .bist_write (bist_write),
                .bist_read (bist_read), .bist_addr (bist_addr), .bist_write_data (bist_write_data[47:0]),
                .bist_write_mask (bist_write_mask[47:0])
            );
            assign read_data[macro] = {16'h0, tag_data};
        end else begin : g_ecc
            logic [15:0] ecc_data;
            sram_ecc u_sram (
                .clk (clk), .enable (1'b0), .write (1'b0), .read (1'b0), .addr (8'h00),
                .write_data (16'h0), .write_mask (16'h0), .read_data (ecc_data),
                .bist_enable (bist_enable), .bist_select (bist_select[macro]), .bist_write (bist_write),
                .bist_read (bist_read), .bist_addr (bist_addr), .bist_write_data (bist_write_data[15:0]),
                .bist_write_mask (bist_write_mask[15:0])
            );
            assign read_data[macro] = {48'h0, ecc_data};
        end

        always @(posedge clk) begin
            read_last[macro] <= bist_enable & bist_read & bist_select[macro];
            if (read_last[macro]) begin
                captured[macro] <= read_data[macro];
            end
        end

        assign capture_data[macro_offset(macro) +: WIDTH] = captured[macro][WIDTH-1:0];
    end

    // CORE GRANT MODEL
    // The grant rises a random drain time after the request and falls 1 to 4 cycles after it drops.
    int grant_delay = 5;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            test_granted <= 1'b0;
        end else if (test_request && !test_granted) begin
            if (grant_delay == 0) begin
                test_granted <= 1'b1;
                grant_delay = 1 + $urandom_range(3);
            end else begin
                grant_delay--;
            end
        end else if (!test_request && test_granted) begin
            if (grant_delay == 0) begin
                test_granted <= 1'b0;
                grant_delay = 2 + $urandom_range(20);
            end else begin
                grant_delay--;
            end
        end
    end

    // REFERENCE AND CHECKS
    int          errors = 0;
    longint      cycle = 0;
    logic [63:0] memory[MACROS][256];
    logic [63:0] expected_rdata = 64'h0;
    longint      expect_cycle[$];
    logic [63:0] expect_value[$];
    int          reads_checked = 0;
    int          writes_done = 0;
    logic        en_last = 1'b0;
    logic        ready_last = 1'b0;
    logic        request_last = 1'b0;
    logic        granted_last = 1'b0;
    bit          reset_seen = 1'b0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    function automatic logic [63:0] width_mask(input int macro);
        return (macro_width(macro) == 64) ? 64'hffff_ffff_ffff_ffff : ((64'h1 << macro_width(macro)) - 64'h1);
    endfunction

    always @(posedge clk) begin
        cycle++;

        // handshake, from the values of the cycle that ends here
        if (!rst_sync_n) begin
            if (reset_seen && (mbist_ready || test_request || mbist_rdata !== 64'h0 || bist_write || bist_read)) begin
                fail("memory-test port active in reset");
            end
            reset_seen = 1'b1;
            expect_cycle.delete();
            expect_value.delete();
            expected_rdata = 64'h0;
        end else begin
            if (mbist_ready !== (en_last & request_last & granted_last)) begin
                fail($sformatf("mbist_ready %b, expected %b", mbist_ready, en_last & request_last & granted_last));
            end
            if (bist_enable !== test_granted) begin
                fail("bist_enable does not follow test_granted");
            end
            if (test_request && !request_last && granted_last) begin
                fail("test_request rose while the previous grant was still up");
            end
            if ($countones(bist_select) > 1) begin
                fail($sformatf("bist_select %b not one-hot", bist_select));
            end
            if ((bist_write || bist_read) && !bist_enable) begin
                fail("macro access without the grant");
            end

            // read data, exactly 4 cycles after the read and held until the next one
            if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
                expected_rdata = expect_value[0];
                void'(expect_cycle.pop_front());
                void'(expect_value.pop_front());
                reads_checked++;
            end
            if (mbist_rdata !== expected_rdata) begin
                fail($sformatf("mbist_rdata %h, expected %h", mbist_rdata, expected_rdata));
            end

            // access presented in this cycle
            if (mbist_ready && mbist_we && mbist_sel < MACROS) begin
                logic [63:0] mask;
                mask = mbist_wmask & width_mask(mbist_sel);
                memory[mbist_sel][mbist_addr] = (memory[mbist_sel][mbist_addr] & ~mask) | (mbist_wdata & mask);
                writes_done++;
            end
            if (mbist_ready && mbist_re) begin
                expect_cycle.push_back(cycle + 4);
                expect_value.push_back((mbist_sel < MACROS) ? memory[mbist_sel][mbist_addr] & width_mask(mbist_sel) : 64'h0);
            end
        end
        en_last = mbist_en;
        ready_last = mbist_ready;
        request_last = test_request;
        granted_last = test_granted;
    end

    // STIMULUS
    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drive(input logic we, input logic re, input int macro, input logic [7:0] addr,
                         input logic [63:0] data, input logic [63:0] mask);
        @(negedge clk);
        mbist_we <= we;
        mbist_re <= re;
        mbist_sel <= 4'(macro);
        mbist_addr <= addr;
        mbist_wdata <= data;
        mbist_wmask <= mask;
    endtask

    task automatic idle();
        drive(1'b0, 1'b0, $urandom_range(15), 8'($urandom), {$urandom, $urandom}, {$urandom, $urandom});
    endtask

    task automatic enter_test();
        @(negedge clk);
        mbist_en <= 1'b1;
        while (!mbist_ready) begin
            idle();
        end
    endtask

    task automatic leave_test();
        @(negedge clk);
        mbist_en <= 1'b0;
        idle();
    endtask

    initial begin
        // reset with the memory contents unknown to the model
        for (int macro = 0; macro < MACROS; macro++) begin
            for (int addr = 0; addr < 256; addr++) begin
                memory[macro][addr] = 64'h0;
            end
        end
        #1.0;
        rst_n = 1'b0;
        cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        cycles(4);

        // requests while not ready are ignored
        repeat (20) begin
            drive(1'b1, 1'b1, $urandom_range(13), 8'($urandom), {$urandom, $urandom}, 64'hffff_ffff_ffff_ffff);
        end
        idle();

        // march: zero every macro, then write and read back one address pattern per macro
        enter_test();
        for (int macro = 0; macro < 16; macro++) begin
            for (int addr = 0; addr < 256; addr++) begin
                drive(1'b1, 1'b0, macro, 8'(addr), 64'h0, 64'hffff_ffff_ffff_ffff);
            end
        end
        for (int macro = 0; macro < 16; macro++) begin
            for (int addr = 0; addr < 256; addr++) begin
                drive(1'b0, 1'b1, macro, 8'(addr), 64'h0, 64'h0);
                drive(1'b1, 1'b0, macro, 8'(addr), {$urandom, $urandom}, 64'hffff_ffff_ffff_ffff);
            end
            for (int addr = 255; addr >= 0; addr--) begin
                drive(1'b0, 1'b1, macro, 8'(addr), 64'h0, 64'h0);
            end
        end

        // masked writes, back-to-back reads and random accesses, some cycles idle
        for (int i = 0; i < 4000; i++) begin
            int choice;
            choice = $urandom_range(9);
            if (choice < 3) begin
                drive(1'b1, 1'b0, $urandom_range(15), 8'($urandom_range(15)), {$urandom, $urandom}, {$urandom, $urandom});
            end else if (choice < 8) begin
                drive(1'b0, 1'b1, $urandom_range(15), 8'($urandom_range(15)), {$urandom, $urandom}, {$urandom, $urandom});
            end else begin
                idle();
            end
        end
        idle();
        cycles(6);

        // writes and reads while mbist_ready is low are ignored, also while the grant is still up
        repeat (10) begin
            leave_test();
            repeat (6) begin
                drive(1'b1, 1'b1, $urandom_range(13), 8'($urandom_range(15)), {$urandom, $urandom}, 64'hffff_ffff_ffff_ffff);
            end
            enter_test();
            for (int macro = 0; macro < MACROS; macro++) begin
                for (int addr = 0; addr < 16; addr++) begin
                    drive(1'b0, 1'b1, macro, 8'(addr), 64'h0, 64'h0);
                end
            end
        end

        // leave and come back while the grant is still up, then accesses again
        repeat (30) begin
            leave_test();
            cycles($urandom_range(3));
            enter_test();
            for (int i = 0; i < 20; i++) begin
                drive(1'b0, 1'b1, $urandom_range(13), 8'($urandom_range(15)), 64'h0, 64'h0);
            end
        end

        // mbist_en falls with reads in flight
        drive(1'b0, 1'b1, 0, 8'h01, 64'h0, 64'h0);
        @(negedge clk);
        mbist_en <= 1'b0;
        mbist_re <= 1'b1;
        mbist_sel <= 4'h1;
        idle();
        cycles(8);

        // reset in the middle of a test
        enter_test();
        repeat (10) begin
            drive(1'b0, 1'b1, $urandom_range(13), 8'($urandom_range(15)), 64'h0, 64'h0);
        end
        @(negedge clk);
        rst_n = 1'b0;
        cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
        mbist_en <= 1'b0;
        cycles(3);
        enter_test();
        for (int i = 0; i < 50; i++) begin
            drive(1'b0, 1'b1, $urandom_range(13), 8'($urandom_range(15)), 64'h0, 64'h0);
        end
        leave_test();
        cycles(10);

        $display("reads checked %0d, writes %0d", reads_checked, writes_done);
        if (reads_checked < 5000) begin
            fail("too few reads checked");
        end
        if (errors == 0) begin
            $display("PASS mbist_port_tb");
            $finish;
        end else begin
            $display("FAIL mbist_port_tb: %0d errors", errors);
            $fatal(1);
        end
    end

    initial begin
        #(2.0e6);
        $display("FAIL mbist_port_tb: watchdog");
        $fatal(1);
    end

endmodule
