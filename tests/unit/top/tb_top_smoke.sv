// ----------------------------------------------------------------------------
// tb_top_smoke.sv
// Whole canceller on the workload case, with latency figures
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_top_smoke;

    localparam MAX_FRAMES = 12;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg  [95:0] ant_data = 96'd0;
    reg  [3:0]  ant_valid = 4'd0;
    reg  [47:0] usr_data = 48'd0;
    reg  [1:0]  usr_user = 2'd0;
    reg  [6:0]  usr_pair = 7'd0;
    reg         usr_valid = 1'b0;
    wire        usr_ready;
    reg  [63:0] coef_data = 64'd0;
    reg  [9:0]  coef_addr = 10'd0;
    reg  [1:0]  coef_ant = 2'd0;
    reg         coef_valid = 1'b0;
    wire        coef_ready;
    wire [23:0] out_data;
    wire        out_valid;
    reg         out_ready = 1'b1;
    reg  [11:0] apb_paddr = 12'd0;
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [8:0]  scan_out;

    fdic dut (
        .ant0_data   (ant_data[23:0]),
        .ant0_valid  (ant_valid[0]),
        .ant1_data   (ant_data[47:24]),
        .ant1_valid  (ant_valid[1]),
        .ant2_data   (ant_data[71:48]),
        .ant2_valid  (ant_valid[2]),
        .ant3_data   (ant_data[95:72]),
        .ant3_valid  (ant_valid[3]),
        .usr_data    (usr_data),
        .usr_user    (usr_user),
        .usr_pair    (usr_pair),
        .usr_valid   (usr_valid),
        .usr_ready   (usr_ready),
        .coef_data   (coef_data),
        .coef_addr   (coef_addr),
        .coef_ant    (coef_ant),
        .coef_valid  (coef_valid),
        .coef_ready  (coef_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    always #4.34 clk = ~clk;

    initial begin
        #2.3;
        forever #12.5 pclk = ~pclk;
    end

    logic [95:0] ant_mem [0:MAX_FRAMES*128-1];
    logic [47:0] usr_mem [0:MAX_FRAMES*512-1];
    logic [63:0] coef_mem [0:4*768-1];
    logic [23:0] exp_mem [0:MAX_FRAMES*128-1];

    int errors = 0;
    int cycle = 0;
    int outputs = 0;
    int mismatches = 0;
    int mac_cycles [$];
    int first_out [$];
    int last_word [$];
    int last_accept = 0;
    int frame_at = 0;
    int last_phase = 0;
    int ifft_start [$];
    int ifft_done [$];
    int macs_seen = 0;
    bit dump = 0;
    int FRAMES = 10;
    string case_name;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Backpressure case: out_ready low for 2,000 cycles from the first
    // sample of block 3, random from block 7 on
    int stall_start = -1;

    always @(negedge clk) begin
        if (stall_start < 0 && out_valid && outputs == 3 * 128) begin
            stall_start = cycle;
        end
    end

    always @(posedge clk) begin
        if (case_name == "backpressure") begin
            if (stall_start >= 0 && cycle >= stall_start && cycle < stall_start + 2000) begin
                out_ready <= 1'b0;
            end else if (outputs >= 7 * 128) begin
                out_ready <= $urandom_range(0, 1);
            end else begin
                out_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (dut.mac_start[0]) begin
            mac_cycles.push_back(cycle);
            last_word.push_back(last_accept);
            $display("MAC at phase %0d, last word at phase %0d", cycle - frame_at, last_phase);
        end
        if (dut.u_ifft.start) begin
            ifft_start.push_back(cycle);
        end
        if (dut.u_ifft.ifft_done) begin
            ifft_done.push_back(cycle);
        end
        if (dut.u_scheduler.mac_go) begin
            macs_seen++;
        end
        if (dump && macs_seen == 2) begin
            for (int a = 0; a < 4; a++) begin
                if (dut.z_valid[a]) begin
                    $display("Z %0d %h", a, dut.z_data[32*a +: 32]);
                end
            end
            if (dut.sum_wr_en) begin
                $display("S %0d %h", dut.sum_wr_addr, dut.sum_wr_data);
            end
            if (dut.u_ifft.engine_wr_en) begin
                $display("W %0d %h", dut.u_ifft.engine_wr_addr, dut.u_ifft.engine_wr_data);
            end
            if (dut.u_ifft.ifft_done) begin
                $display("E %0d", dut.u_ifft.ifft_exp);
            end
            if (dut.mac_start[0]) begin
                $display("X %h", dut.fft_exp);
            end
        end
        if (dut.part_frame[0]) begin
            frame_at = cycle;
        end
        if (usr_valid && usr_ready) begin
            last_accept = cycle;
            last_phase = cycle - frame_at;
        end
        if (out_valid && out_ready) begin
            if (outputs % 128 == 0) begin
                first_out.push_back(cycle);
            end
            if (outputs < FRAMES * 128 && out_data !== exp_mem[outputs]) begin
                if (mismatches < 10) begin
                    $display("sample %0d (block %0d): %h, expected %h", outputs, outputs / 128, out_data, exp_mem[outputs]);
                end
                mismatches++;
            end
            outputs++;
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic usr_ready_seen = 1'b0;
    logic coef_ready_seen = 1'b0;

    always @(negedge clk) begin
        usr_ready_seen <= usr_ready;
        coef_ready_seen <= coef_ready;
    end

    task automatic apb_write(logic [11:0] addr, logic [31:0] value);
        apb_psel <= 1'b1;
        apb_paddr <= addr;
        apb_pwrite <= 1'b1;
        apb_pwdata <= value;
        @(posedge pclk);
        #1;
        apb_penable <= 1'b1;
        @(posedge pclk);
        #1;
        while (!apb_pready) begin
            @(posedge pclk);
            #1;
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic apb_read(logic [11:0] addr, output logic [31:0] value);
        apb_psel <= 1'b1;
        apb_paddr <= addr;
        apb_pwrite <= 1'b0;
        @(posedge pclk);
        #1;
        apb_penable <= 1'b1;
        @(posedge pclk);
        #1;
        while (!apb_pready) begin
            @(posedge pclk);
            #1;
        end
        value = apb_prdata;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic send_block(int b);
        for (int p = 0; p < 128; p++) begin
            for (int u = 0; u < 4; u++) begin
                usr_valid <= 1'b1;
                usr_user <= u[1:0];
                usr_pair <= p[6:0];
                usr_data <= usr_mem[(b * 4 + u) * 128 + p];
                @(posedge clk);
                #1;
                while (!usr_ready_seen) begin
                    @(posedge clk);
                    #1;
                end
                usr_valid <= 1'b0;
            end
        end
    endtask

    initial begin
        logic [31:0] value;
        dump = $test$plusargs("dump");
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "workload";
        end
        if (case_name == "antenna") begin
            FRAMES = 12;
        end
        $readmemh({"tests/cases/", case_name, "/ant.hex"}, ant_mem);
        $readmemh({"tests/cases/", case_name, "/usr.hex"}, usr_mem);
        $readmemh({"tests/cases/", case_name, "/coef.hex"}, coef_mem);
        $readmemh({"tests/cases/", case_name, "/exp.hex"}, exp_mem);

        repeat (20) @(posedge clk);
        #1;
        rst_n <= 1'b1;
        presetn <= 1'b1;
        repeat (10) @(posedge clk);
        #1;

        // Coefficient sets of antennas 0 to 3
        for (int a = 0; a < 4; a++) begin
            for (int w = 0; w < 768; w++) begin
                coef_valid <= 1'b1;
                coef_ant <= a[1:0];
                coef_addr <= w[9:0];
                coef_data <= coef_mem[a * 768 + w];
                @(posedge clk);
                #1;
                while (!coef_ready_seen) begin
                    @(posedge clk);
                    #1;
                end
                coef_valid <= 1'b0;
            end
        end
        repeat (10) @(posedge clk);
        #1;
        apb_read(12'h008, value);
        if (value[15:12] != 4'hf) begin
            $error("coef_ok %b after the sets", value[15:12]);
            errors++;
        end

        apb_write(12'h004, 32'd1);
        repeat (5) @(posedge clk);
        #1;

        fork
            // Antenna samples every 15 cycles
            begin
                for (int n = 0; n < FRAMES * 128; n++) begin
                    ant_valid <= 4'hf;
                    // Antenna case: antenna 2 silent in frames 4 to 6,
                    // antenna 1 misses sample 64 of frame 9
                    if (case_name == "antenna" && n >= 4 * 128 && n < 7 * 128) begin
                        ant_valid[2] <= 1'b0;
                    end
                    if (case_name == "antenna" && n == 9 * 128 + 64) begin
                        ant_valid[1] <= 1'b0;
                    end
                    ant_data <= ant_mem[n];
                    @(posedge clk);
                    #1;
                    ant_valid <= 4'd0;
                    repeat (14) @(posedge clk);
                    #1;
                end
            end
            // Block 0 at once, block b after MAC b - 1
            begin
                send_block(0);
                for (int b = 1; b < FRAMES; b++) begin
                    while (macs_seen < b) begin
                        @(posedge clk);
                        #1;
                    end
                    send_block(b);
                end
            end
        join

        while (outputs < FRAMES * 128 && cycle < 40000) begin
            @(posedge clk);
            #1;
        end

        begin
            real interval;
            int latency_max;
            int mac_to_out;
            latency_max = 0;
            mac_to_out = 0;
            for (int b = 0; b < first_out.size() && b < mac_cycles.size(); b++) begin
                if (first_out[b] - mac_cycles[b] > mac_to_out) begin
                    mac_to_out = first_out[b] - mac_cycles[b];
                end
                if (b > 0 && first_out[b] - last_word[b] > latency_max) begin
                    latency_max = first_out[b] - last_word[b];
                end
                $display("block %0d: mac %0d, ifft %0d to %0d, first sample %0d (mac + %0d), last word %0d",
                         b, mac_cycles[b], b < ifft_start.size() ? ifft_start[b] : -1,
                         b < ifft_done.size() ? ifft_done[b] : -1, first_out[b], first_out[b] - mac_cycles[b], last_word[b]);
            end
            if (first_out.size() > 1) begin
                interval = real'(first_out[first_out.size() - 1] - first_out[0]) / real'(first_out.size() - 1);
                $display("FIGURE block_cycles %0.1f", interval);
            end
            $display("FIGURE mac_to_first_sample %0d", mac_to_out);
            $display("FIGURE block_latency %0d", latency_max);
            if (ifft_start.size() > 0) begin
                $display("FIGURE ifft_cycles %0d", ifft_done[0] - ifft_start[0]);
            end
            if (case_name == "workload" && mac_to_out > 1770) begin
                $error("MAC start to first sample over 1,770 cycles");
                errors++;
            end
        end
        apb_read(12'h010, value);
        $display("BLOCK_COUNT %0d", value);
        apb_read(12'h008, value);
        $display("STATUS %h", value);
        apb_read(12'h00c, value);
        $display("EXPONENT %h", value);
        apb_read(12'h024, value);
        $display("OUT_DROP %h", value);
        if (value != ((case_name == "backpressure") ? 32'd1 : 32'd0)) begin
            $error("blocks dropped: %h", value);
            errors++;
        end
        apb_read(12'h014, value);
        $display("USR_DROP %0d", value);
        apb_read(12'h018, value);
        $display("USR_LATE %0d", value);
        $display("outputs %0d, mismatches %0d", outputs, mismatches);
        if (errors == 0 && mismatches == 0 && outputs == FRAMES * 128) begin
            $display("PASS tb_top_smoke");
        end else begin
            $display("FAIL tb_top_smoke");
        end
        $finish;
    end

endmodule
