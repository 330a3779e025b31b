// ----------------------------------------------------------------------------
// tb_part.sv
// Whole-partition testbench against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_part;

    localparam FRAMES  = 10;
    localparam PART    = 2'd2;
    localparam SPACING = 15;
    localparam START   = 1200;
    localparam RESTART = START - 200;

    reg clk = 1'b0;
    always #4.34 clk = ~clk;

    reg        rst_n;
    reg [23:0] ant_data;
    reg        ant_valid;
    reg        dn_valid;
    reg [1:0]  dn_kind;
    reg [1:0]  dn_ant;
    reg [9:0]  dn_addr;
    reg [63:0] dn_data;
    reg        frame;
    reg        mac_start;

    wire [1:0]  scan_out;
    wire        fft_done;
    wire        frame_ok;
    wire [3:0]  fft_exp;
    wire        z_valid;
    wire [31:0] z_data;

    fdic_part u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (2'b00),
        .scan_out  (scan_out),
        .part_id   (PART),
        .ant_data  (ant_data),
        .ant_valid (ant_valid),
        .dn_valid  (dn_valid),
        .dn_kind   (dn_kind),
        .dn_ant    (dn_ant),
        .dn_addr   (dn_addr),
        .dn_data   (dn_data),
        .frame     (frame),
        .mac_start (mac_start),
        .fft_done  (fft_done),
        .frame_ok  (frame_ok),
        .fft_exp   (fft_exp),
        .z_valid   (z_valid),
        .z_data    (z_data)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [23:0] ant_mem   [0:FRAMES*128-1];
    reg [7:0]  count_mem [0:FRAMES-1];
    reg [31:0] w_mem     [0:255];
    reg [63:0] c_mem     [0:511];
    reg [48:0] x_mem     [0:FRAMES*512-1];
    reg [7:0]  block_mem [0:FRAMES-1];
    reg [31:0] z_mem     [0:FRAMES*256-1];

    string  vec_dir;
    integer errors = 0;
    integer cycle = 0;
    integer corrupt = 0;

    // Current block, its strobe and MAC start at the pins
    integer block = -1;
    integer strobe_cycle = 0;
    integer mac_cycle = -1;
    integer done_cycle = -1;
    integer z_count = 0;
    integer z_first = 0;
    integer z_last = 0;
    integer read_last = 0;
    integer worst_done = 0;
    integer worst_read = 0;
    integer worst_z = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        $error("%s", message);
        errors = errors + 1;
    endtask

    // ------------------------------------------------------------------------
    // Output checks, sampled at the end of each cycle
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n && mac_cycle >= 0 && u_dut.u_ctrl.transform_rd_en) begin
            read_last <= cycle;
        end
        if (rst_n && z_valid) begin
            integer due;
            due = mac_cycle + 16 + 5 * (z_count / 2) + (z_count % 2);
            if (mac_cycle < 0 || z_count >= 256) begin
                fail($sformatf("Z outside a MAC at cycle %0d", cycle));
            end else begin
                if (cycle != due) begin
                    fail($sformatf("block %0d bin %0d: Z at +%0d, expected +%0d", block, z_count, cycle - mac_cycle, due - mac_cycle));
                end
                if (z_data !== (z_mem[block * 256 + z_count] ^ corrupt)) begin
                    fail($sformatf("block %0d bin %0d: Z %08x, expected %08x", block, z_count, z_data, z_mem[block * 256 + z_count]));
                end
                if (z_count == 0) begin
                    z_first <= cycle;
                end
                z_last <= cycle;
            end
            z_count <= z_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Memory port collisions, engine start and unknown outputs
    // ------------------------------------------------------------------------
    integer first_read = -1;
    integer worst_first_read = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (u_dut.u_framer.write_en && u_dut.u_framer.rd_en
                && {u_dut.u_framer.write_half, u_dut.u_framer.count[6:0]} == {u_dut.u_framer.memory_rd_half, u_dut.u_framer.rd_index[6:0]}) begin
                fail($sformatf("sample memory read and write of one address at cycle %0d", cycle));
            end
            if (u_dut.u_ctrl.fft_wr_en && u_dut.u_ctrl.transform_rd_en
                && u_dut.u_ctrl.fft_wr_addr == u_dut.u_ctrl.transform_rd_addr) begin
                fail($sformatf("transform memory read and write of one address at cycle %0d", cycle));
            end
            if (block >= 0 && cycle == strobe_cycle + 2 && !u_dut.fft_start) begin
                fail($sformatf("block %0d: no engine start two cycles after the strobe", block));
            end
            if (block >= 0 && first_read < 0 && cycle > strobe_cycle && u_dut.u_framer.rd_en) begin
                first_read = cycle;
                if (cycle - strobe_cycle > worst_first_read) begin
                    worst_first_read = cycle - strobe_cycle;
                end
            end
            if ($isunknown({fft_done, frame_ok, fft_exp, z_valid, scan_out}) || (z_valid && $isunknown(z_data))) begin
                fail($sformatf("unknown output at cycle %0d", cycle));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus tasks
    // ------------------------------------------------------------------------
    task automatic bus_idle;
        dn_valid <= 1'b0;
        dn_kind  <= 2'd0;
        dn_ant   <= 2'd0;
        dn_addr  <= 10'd0;
        dn_data  <= 64'd0;
    endtask

    task automatic bus_write(input [1:0] kind, input [1:0] ant, input [9:0] addr, input [63:0] data);
        dn_valid <= 1'b1;
        dn_kind  <= kind;
        dn_ant   <= ant;
        dn_addr  <= addr;
        dn_data  <= data;
    endtask

    // A copy of a stored word for this partition, or noise for another
    task automatic filler_write(input integer n);
        integer pick;
        pick = n % 3;
        if (pick == 0) begin
            bus_write(2'd1, PART, 10'((n * 37) % 512), c_mem[(n * 37) % 512]);
        end else if (pick == 1) begin
            bus_write(2'd2, PART, 10'(512 + (n * 11) % 256), {32'h0, w_mem[(n * 11) % 256]});
        end else begin
            bus_write(2'(1 + n % 2), 2'(PART + 1 + n % 3), 10'(n % 768), {$urandom, $urandom});
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus, one pass of the loop per cycle
    // ------------------------------------------------------------------------
    initial begin
        integer c;
        integer i;
        integer slot;
        integer frame_index;
        integer sample_index;
        integer mac_slot;
        integer p;
        integer u;
        integer filler;
        integer end_cycle;
        integer mac_phase;
        reg     done_seen;

        if (!$value$plusargs("vec=%s", vec_dir)) begin
            $fatal(1, "no +vec=DIR");
        end
        void'($value$plusargs("corrupt=%h", corrupt));
        block_mem[FRAMES - 1] = 8'hff;
        $readmemh({vec_dir, "/part_ant.hex"}, ant_mem);
        $readmemh({vec_dir, "/part_count.hex"}, count_mem);
        $readmemh({vec_dir, "/part_w.hex"}, w_mem);
        $readmemh({vec_dir, "/part_c.hex"}, c_mem);
        $readmemh({vec_dir, "/part_x.hex"}, x_mem);
        $readmemh({vec_dir, "/part_block.hex"}, block_mem);
        $readmemh({vec_dir, "/part_z.hex"}, z_mem);
        if (block_mem[FRAMES - 1] === 8'hff) begin
            $fatal(1, "vector files incomplete");
        end

        rst_n = 1'b0;
        ant_data = 24'd0;
        ant_valid = 1'b0;
        frame = 1'b0;
        mac_start = 1'b0;
        bus_idle();
        repeat (12) @(posedge clk) #1;
        rst_n = 1'b1;

        end_cycle = START + SPACING * 128 * FRAMES + 1920;
        filler = 0;
        done_seen = 1'b0;
        mac_phase = 0;
        for (c = cycle; c < end_cycle; c = cycle) begin
            @(posedge clk) #1;
            c = cycle;

            // Antenna samples and frame strobes
            ant_valid <= 1'b0;
            ant_data  <= 24'(c * 7919);
            frame     <= (c == RESTART);
            if (c >= START && (c - START) % SPACING == 0 && (c - START) / SPACING < 128 * FRAMES) begin
                slot = (c - START) / SPACING;
                frame_index = slot / 128;
                sample_index = slot % 128;
                if (sample_index < count_mem[frame_index]) begin
                    ant_valid <= 1'b1;
                    ant_data  <= ant_mem[slot];
                end
                if (sample_index == 127) begin
                    frame <= 1'b1;
                    if (block >= 0 && mac_cycle < 0) begin
                        fail($sformatf("block %0d: no MAC before the next strobe", block));
                    end
                    if (block >= 0 && z_count != 256) begin
                        fail($sformatf("block %0d: %0d Z words", block, z_count));
                    end
                    block = frame_index;
                    strobe_cycle = c;
                    first_read = -1;
                    mac_cycle = -1;
                    done_cycle = -1;
                    done_seen = 1'b0;
                    z_count = 0;
                    // Even blocks start as soon as the FFT is done, odd ones
                    // at the latest phase.
                    mac_phase = (block % 2 == 0) ? 0 : 1260;
                end
            end

            // Outputs of the strobe and the FFT
            if (block >= 0 && c == strobe_cycle + 2) begin
                if (frame_ok !== block_mem[block][4]) begin
                    fail($sformatf("block %0d: frame_ok %0b, expected %0b", block, frame_ok, block_mem[block][4]));
                end
                if (fft_done !== 1'b0) begin
                    fail($sformatf("block %0d: fft_done still high after the strobe", block));
                end
            end
            if (block >= 0 && done_cycle < 0 && c >= strobe_cycle + 2 && fft_done) begin
                done_cycle = c;
                if (c - strobe_cycle > worst_done) begin
                    worst_done = c - strobe_cycle;
                end
                if (fft_exp !== block_mem[block][3:0]) begin
                    fail($sformatf("block %0d: fft_exp %0d, expected %0d", block, fft_exp, block_mem[block][3:0]));
                end
            end

            // MAC start, one cycle after fft_done is first seen, or at the phase
            mac_start <= 1'b0;
            if (block >= 0 && mac_cycle < 0 && done_cycle >= 0 && c > done_cycle && c - strobe_cycle >= mac_phase) begin
                mac_start <= 1'b1;
                mac_cycle = c;
            end

            // Down bus: coefficient load, then the spectrum schedule
            bus_idle();
            if (c < RESTART - 40) begin
                i = c - 20;
                if (i >= 0 && i < 512) begin
                    bus_write(2'd1, PART, 10'(i), c_mem[i]);
                end else if (i >= 512 && i < 768) begin
                    bus_write(2'd2, PART, 10'(i), {$urandom, w_mem[i - 512]});
                end else if (i >= 768) begin
                    bus_write(2'($urandom_range(1, 2)), 2'(PART + 1 + i % 3), 10'(i % 768), {$urandom, $urandom});
                end
            end
            if (mac_cycle >= 0 && c > mac_cycle && c < mac_cycle + 4) begin
                filler_write(filler);
                filler = filler + 1;
            end
            mac_slot = c - mac_cycle - 4;
            if (mac_cycle >= 0 && mac_slot >= 0 && mac_slot < 640) begin
                p = mac_slot / 5;
                u = mac_slot % 5;
                if (u == 4) begin
                    filler_write(filler);
                    filler = filler + 1;
                end else if (x_mem[block * 512 + p * 4 + u][48]) begin
                    bus_write(2'd0, 2'(u), {1'b0, 2'(u), 7'(p)}, {16'h0, x_mem[block * 512 + p * 4 + u][47:0]});
                end
            end

            // Figures of a finished MAC
            if (mac_cycle >= 0 && c == mac_cycle + 655) begin
                $display("block %0d: frame_ok %0b, fft_done at +%0d, exponent %0d, MAC at phase %0d, Z +%0d to +%0d, last transform read +%0d",
                         block, block_mem[block][4], done_cycle - strobe_cycle, fft_exp, mac_cycle - strobe_cycle,
                         z_first - mac_cycle, z_last - mac_cycle, read_last - mac_cycle);
                if (z_last - mac_cycle > worst_z) begin
                    worst_z = z_last - mac_cycle;
                end
                if (read_last - mac_cycle > worst_read) begin
                    worst_read = read_last - mac_cycle;
                end
                if (z_last - mac_cycle > 690) begin
                    fail($sformatf("block %0d: last Z at +%0d", block, z_last - mac_cycle));
                end
                if (read_last - mac_cycle > 660) begin
                    fail($sformatf("block %0d: transform read at +%0d", block, read_last - mac_cycle));
                end
            end
        end

        if (block != FRAMES - 1 || z_count != 256) begin
            fail($sformatf("ran %0d blocks, %0d Z words in the last", block + 1, z_count));
        end
        if (errors != 0) begin
            $fatal(1, "tb_part: FAIL, %0d errors", errors);
        end
        $display("tb_part: PASS, %0d blocks, first sample read at strobe +%0d, fft_done at +%0d, last Z at MAC +%0d, last transform read at MAC +%0d",
                 FRAMES, worst_first_read, worst_done, worst_z, worst_read);
        $finish;
    end

endmodule
