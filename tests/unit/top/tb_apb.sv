// ----------------------------------------------------------------------------
// tb_apb.sv
// APB bridge, registers and resets across both clocks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_apb;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         block_inc = 1'b0;
    reg  [3:0]  exclude_inc = 4'd0;

    wire        core_rst_n;
    wire [3:0]  part_rst_n;
    wire        bridge_rst_n;
    wire        apb_rst_n;
    wire        apb_core_up;
    wire        acc_valid;
    wire        acc_write;
    wire [9:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    wire        acc_err;
    wire        enable;

    fdic_reset_ctrl u_reset (
        .clk          (clk),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .test_mode    (1'b0),
        .core_rst_n   (core_rst_n),
        .part_rst_n   (part_rst_n),
        .bridge_rst_n (bridge_rst_n),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up)
    );

    fdic_apb_bridge u_bridge (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_core_up  (apb_core_up),
        .scan_en      (1'b0),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .clk          (clk),
        .bridge_rst_n (bridge_rst_n),
        .acc_valid    (acc_valid),
        .acc_write    (acc_write),
        .acc_addr     (acc_addr),
        .acc_wdata    (acc_wdata),
        .acc_rdata    (acc_rdata),
        .acc_err      (acc_err)
    );

    fdic_regs u_regs (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_rdata     (acc_rdata),
        .acc_err       (acc_err),
        .enable        (enable),
        .last_mask     (4'h5),
        .users_taken   (4'ha),
        .last_frame_ok (4'h3),
        .coef_ok       (4'hc),
        .last_deadline (1'b1),
        .last_fft_exp  (16'h4321),
        .last_ifft_exp (4'h7),
        .block_inc     (block_inc),
        .usr_drop_inc  (1'b0),
        .usr_late_inc  (3'd0),
        .coef_drop_inc (1'b0),
        .exclude_inc   (exclude_inc),
        .zero_inc      (1'b0),
        .lost_inc      (1'b0)
    );

    always #4.34 clk = ~clk;

    initial begin
        #3.1;
        forever #12.5 pclk = ~pclk;
    end

    int errors = 0;
    bit trace = 0;
    logic enable_q = 1'b0;

    // +trace prints resets, accesses and CTRL.enable changes
    initial begin
        trace = $test$plusargs("trace");
    end

    always @(rst_n or presetn) begin
        if (trace) begin
            $display("%t rst_n %b presetn %b", $time, rst_n, presetn);
        end
    end

    always @(posedge clk) begin
        if (trace && u_regs.enable != enable_q) begin
            $display("%t enable -> %b", $time, u_regs.enable);
        end
        enable_q <= u_regs.enable;
    end
    int accesses = 0;
    int refused = 0;

    // ------------------------------------------------------------------------
    // Reset pipeline: top and partitions leave reset on the same edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (part_rst_n != {4{core_rst_n}}) begin
            $error("partition resets differ from the top's");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // While presetn is low the APB outputs are low
    // ------------------------------------------------------------------------
    always @(negedge pclk) begin
        if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 32'd0)) begin
            $error("APB outputs active during presetn");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------
    logic ready_seen;
    logic error_seen;
    logic [31:0] data_seen;

    always @(negedge pclk) begin
        ready_seen <= apb_pready;
        error_seen <= apb_pslverr;
        data_seen <= apb_prdata;
    end

    // Returns 0 when the access was abandoned by presetn
    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output int waits, output bit done);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= addr;
        apb_pwdata <= wdata;
        @(posedge pclk);
        #1;
        apb_penable <= 1'b1;
        waits = 0;
        done = 0;
        forever begin
            @(posedge pclk);
            #1;
            if (ready_seen) begin
                done = 1;
                break;
            end
            if (!presetn) begin
                break;
            end
            waits++;
            if (waits > 200) begin
                $error("access to %h never ended", addr);
                errors++;
                break;
            end
        end
        rdata = data_seen;
        err = error_seen;
        if (trace) begin
            $display("%t access w%b %h %h -> done %b err %b data %h waits %0d", $time, write, addr, wdata, done, err, rdata, waits);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        accesses++;
    endtask

    task automatic read_check(logic [11:0] addr, logic [31:0] value, bit expect_err);
        logic [31:0] rdata;
        bit err;
        int waits;
        bit done;
        access(0, addr, 32'd0, rdata, err, waits, done);
        if (!done || err != expect_err || rdata != value) begin
            $error("read %h: %h err %b, expected %h err %b", addr, rdata, err, value, expect_err);
            errors++;
        end
    endtask

    task automatic write(logic [11:0] addr, logic [31:0] value);
        logic [31:0] rdata;
        bit err;
        int waits;
        bit done;
        access(1, addr, value, rdata, err, waits, done);
        if (!done || err) begin
            $error("write %h failed", addr);
            errors++;
        end
    endtask

    task automatic pulses(int count);
        repeat (count) begin
            @(posedge clk);
            #1;
            block_inc <= 1'b1;
            exclude_inc <= 4'b0101;
            @(posedge clk);
            #1;
            block_inc <= 1'b0;
            exclude_inc <= 4'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random resets against random accesses
    // ------------------------------------------------------------------------
    // The values CTRL may hold: a write cut by presetn may or may not land.
    logic [1:0] ctrl_possible = 2'b01;
    bit   stress = 0;
    int   core_resets = 0;
    int   apb_resets = 0;

    task automatic stress_access();
        logic [31:0] rdata;
        bit err;
        int waits;
        bit done;
        int kind;
        logic value;
        bit core_down;
        kind = $urandom_range(0, 3);
        value = $urandom_range(0, 1);
        core_down = !rst_n;
        if (kind == 0) begin
            access(0, 12'h000, 32'd0, rdata, err, waits, done);
            if (done && !err && rdata != 32'h46444943) begin
                $error("ID read %h", rdata);
                errors++;
            end
        end else if (kind == 1) begin
            int resets_before;
            resets_before = core_resets;
            access(1, 12'h004, {31'd0, value}, rdata, err, waits, done);
            if (core_resets != resets_before) begin
                // a core reset met the write: it landed before the reset or not at all
                ctrl_possible = 2'b01;
            end else if (done && !err) begin
                ctrl_possible = 2'b01 << value;
            end else if (!done) begin
                ctrl_possible[value] = 1'b1;
            end
        end else if (kind == 2) begin
            // The master samples half a cycle early, so a read that ends as a
            // reset starts may still show the value from before it.
            logic [1:0] earlier;
            earlier = ctrl_possible;
            access(0, 12'h004, 32'd0, rdata, err, waits, done);
            if (done && !err && !(ctrl_possible[rdata[0]] || earlier[rdata[0]])) begin
                $error("CTRL read %h, possible values %b", rdata, ctrl_possible);
                errors++;
            end
            if (done && !err && ctrl_possible[rdata[0]]) begin
                ctrl_possible = 2'b01 << rdata[0];
            end
        end else begin
            access(0, 12'h800, 32'd0, rdata, err, waits, done);
            if (done && (!err || rdata != 32'd0)) begin
                $error("unmapped read %h err %b", rdata, err);
                errors++;
            end
        end
        if (done && err) begin
            refused++;
            if (rdata != 32'd0) begin
                $error("refused access returned data");
                errors++;
            end
        end
        // An access that starts and ends in core reset is refused at once
        if (core_down && !rst_n && done && (!err || waits != 0)) begin
            $error("access in core reset: err %b after %0d wait cycles", err, waits);
            errors++;
        end
        repeat ($urandom_range(0, 3)) @(posedge pclk);
        #1;
    endtask

    initial begin
        logic [31:0] rdata;
        bit err;
        int waits;
        bit done;

        repeat (20) @(posedge clk);
        #1;
        presetn <= 1'b1;
        rst_n <= 1'b1;
        repeat (20) @(posedge pclk);
        #1;

        // Register map
        read_check(12'h000, 32'h46444943, 0);
        read_check(12'h004, 32'd0, 0);
        write(12'h004, 32'hffffffff);
        read_check(12'h004, 32'd1, 0);
        if (!enable) begin
            $error("enable not set");
            errors++;
        end
        read_check(12'h008, 32'h0001c3a5, 0);
        read_check(12'h00c, 32'h00074321, 0);
        read_check(12'h00e, 32'h00074321, 0);
        write(12'h000, 32'd0);
        read_check(12'h000, 32'h46444943, 0);
        read_check(12'h028, 32'd0, 1);
        read_check(12'hffc, 32'd0, 1);
        access(1, 12'h028, 32'd1, rdata, err, waits, done);
        if (!err) begin
            $error("unmapped write without error");
            errors++;
        end
        $display("access took %0d wait cycles", waits);

        // Counters, saturation and clearing
        pulses(300);
        read_check(12'h010, 32'd300, 0);
        read_check(12'h020, 32'h00ff00ff, 0);
        write(12'h010, 32'd0);
        read_check(12'h010, 32'd0, 0);
        read_check(12'h020, 32'h00ff00ff, 0);
        write(12'h020, 32'h12345678);
        read_check(12'h020, 32'd0, 0);

        // Core reset alone: CTRL cleared, accesses refused at once
        rst_n <= 1'b0;
        repeat (3) @(posedge pclk);
        #1;
        access(0, 12'h000, 32'd0, rdata, err, waits, done);
        if (!done || !err || waits != 0 || rdata != 32'd0) begin
            $error("access in core reset: err %b waits %0d data %h", err, waits, rdata);
            errors++;
        end
        repeat (2) @(posedge pclk);
        #1;
        rst_n <= 1'b1;
        repeat (3) @(posedge pclk);
        #1;
        read_check(12'h004, 32'd0, 0);

        // APB reset alone: registers kept
        write(12'h004, 32'd1);
        @(posedge pclk);
        #1;
        presetn <= 1'b0;
        repeat (4) @(posedge pclk);
        #1;
        presetn <= 1'b1;
        repeat (3) @(posedge pclk);
        #1;
        read_check(12'h004, 32'd1, 0);
        ctrl_possible = 2'b10;

        // Resets at random times, alone and together
        stress = 1;
        fork
            begin
                repeat (400) begin
                    stress_access();
                end
            end
            begin
                repeat (40) begin
                    int pick;
                    #($urandom_range(200, 3000));
                    pick = $urandom_range(0, 2);
                    if (pick != 1) begin
                        rst_n <= 1'b0;
                        ctrl_possible = 2'b01;
                        core_resets++;
                    end
                    if (pick != 0) begin
                        presetn <= 1'b0;
                        apb_resets++;
                    end
                    #($urandom_range(105, 300));
                    rst_n <= 1'b1;
                    presetn <= 1'b1;
                end
            end
        join
        stress = 0;
        repeat (5) @(posedge pclk);
        #1;
        read_check(12'h000, 32'h46444943, 0);

        $display("accesses %0d, refused %0d, core resets %0d, APB resets %0d", accesses, refused, core_resets, apb_resets);
        if (errors == 0 && refused > 0) begin
            $display("PASS tb_apb");
        end else begin
            $display("FAIL tb_apb (%0d errors)", errors);
        end
        $finish;
    end

endmodule
