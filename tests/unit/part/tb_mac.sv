// ----------------------------------------------------------------------------
// tb_mac.sv
// MAC and store unit testbench against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_mac;

    localparam CASES = 6;
    localparam PART  = 2'd1;

    reg clk = 1'b0;
    always #4.34 clk = ~clk;

    reg        rst_n;
    reg        dn_valid;
    reg [1:0]  dn_kind;
    reg [1:0]  dn_ant;
    reg [8:0]  dn_addr;
    reg [63:0] dn_data;
    reg        start;
    reg [3:0]  exponent;
    reg        y_wr_en;
    reg [7:0]  y_wr_addr;
    reg [31:0] y_wr_data;

    wire        coef_rd_en;
    wire [8:0]  coef_rd_addr;
    wire [63:0] coef_rd_data;
    wire        weight_rd_en;
    wire [7:0]  weight_rd_addr;
    wire [31:0] weight_rd_data;
    wire        y_rd_en;
    wire [7:0]  y_rd_addr;
    wire [31:0] y_rd_data;
    wire        z_valid;
    wire [31:0] z_data;

    fdic_sram_2p_256x32 u_transform (
        .clk     (clk),
        .scan_en (1'b0),
        .wr_en   (y_wr_en),
        .wr_addr (y_wr_addr),
        .wr_data (y_wr_data),
        .rd_en   (y_rd_en),
        .rd_addr (y_rd_addr),
        .rd_data (y_rd_data)
    );

    fdic_store u_store (
        .clk            (clk),
        .scan_en        (1'b0),
        .part_id        (PART),
        .dn_valid       (dn_valid),
        .dn_kind        (dn_kind),
        .dn_ant         (dn_ant),
        .dn_addr        (dn_addr),
        .dn_data        (dn_data),
        .coef_rd_en     (coef_rd_en),
        .coef_rd_addr   (coef_rd_addr),
        .coef_rd_data   (coef_rd_data),
        .weight_rd_en   (weight_rd_en),
        .weight_rd_addr (weight_rd_addr),
        .weight_rd_data (weight_rd_data)
    );

    fdic_mac u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .exponent       (exponent),
        .spec_valid     (dn_valid & (dn_kind == 2'd0)),
        .spec_data      (dn_data[47:0]),
        .coef_rd_en     (coef_rd_en),
        .coef_rd_addr   (coef_rd_addr),
        .coef_rd_data   (coef_rd_data),
        .weight_rd_en   (weight_rd_en),
        .weight_rd_addr (weight_rd_addr),
        .weight_rd_data (weight_rd_data),
        .y_rd_en        (y_rd_en),
        .y_rd_addr      (y_rd_addr),
        .y_rd_data      (y_rd_data),
        .z_valid        (z_valid),
        .z_data         (z_data)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [31:0] y_mem [0:CASES*256-1];
    reg [31:0] w_mem [0:CASES*256-1];
    reg [63:0] c_mem [0:CASES*512-1];
    reg [48:0] x_mem [0:CASES*512-1];
    reg [3:0]  e_mem [0:CASES-1];
    reg [31:0] z_mem [0:CASES*256-1];

    string vec_dir;
    integer errors = 0;
    integer cycle = 0;
    integer case_index;
    integer start_cycle;
    integer z_count;
    integer last_read;
    integer corrupt = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Z checker
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n && (coef_rd_en || weight_rd_en || y_rd_en)) begin
            last_read <= cycle;
        end
        if (rst_n && z_valid) begin
            integer bin;
            integer due;
            bin = z_count;
            due = start_cycle + 15 + 5 * (bin / 2) + (bin % 2);
            if (bin >= 256) begin
                $error("case %0d: Z beyond bin 255", case_index);
                errors = errors + 1;
            end else begin
                if (cycle != due) begin
                    $error("case %0d bin %0d: Z at cycle %0d, expected %0d", case_index, bin, cycle - start_cycle, due - start_cycle);
                    errors = errors + 1;
                end
                if (z_data !== (z_mem[case_index * 256 + bin] ^ corrupt)) begin
                    $error("case %0d bin %0d: Z %08x, expected %08x", case_index, bin, z_data, z_mem[case_index * 256 + bin]);
                    errors = errors + 1;
                end
            end
            z_count <= z_count + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Bus tasks
    // ------------------------------------------------------------------------
    task automatic bus_idle;
        dn_valid <= 1'b0;
        dn_kind  <= 2'd0;
        dn_ant   <= 2'd0;
        dn_addr  <= 9'd0;
        dn_data  <= 64'd0;
    endtask

    task automatic bus_write(input [1:0] kind, input [1:0] ant, input [8:0] addr, input [63:0] data);
        dn_valid <= 1'b1;
        dn_kind  <= kind;
        dn_ant   <= ant;
        dn_addr  <= addr;
        dn_data  <= data;
    endtask

    // A write into a free bus cycle: a copy of a stored word for this
    // partition, or noise for another partition.
    task automatic filler_write(input integer n);
        integer pick;
        pick = n % 4;
        if (pick == 0) begin
            bus_write(2'd1, PART, 9'((n * 37) % 512), c_mem[case_index * 512 + (n * 37) % 512]);
        end else if (pick == 1) begin
            bus_write(2'd2, PART, 9'((n * 11) % 256), {32'hdeadbeef, w_mem[case_index * 256 + (n * 11) % 256]});
        end else if (pick == 2) begin
            bus_write(2'd1, 2'(PART + 1), 9'(n % 512), {$urandom, $urandom});
        end else begin
            bus_write(2'd2, 2'(PART + 2), 9'(n % 256), {$urandom, $urandom});
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        integer i;
        integer p;
        integer u;
        integer n;
        if (!$value$plusargs("vec=%s", vec_dir)) begin
            $fatal(1, "no +vec=DIR");
        end
        void'($value$plusargs("corrupt=%h", corrupt));
        x_mem[CASES * 512 - 1] = {49{1'b1}};
        z_mem[CASES * 256 - 1] = 32'h0;
        $readmemh({vec_dir, "/mac_y.hex"}, y_mem);
        $readmemh({vec_dir, "/mac_w.hex"}, w_mem);
        $readmemh({vec_dir, "/mac_c.hex"}, c_mem);
        $readmemh({vec_dir, "/mac_x.hex"}, x_mem);
        $readmemh({vec_dir, "/mac_e.hex"}, e_mem);
        $readmemh({vec_dir, "/mac_z.hex"}, z_mem);
        if (x_mem[CASES * 512 - 1] === {49{1'b1}} || z_mem[CASES * 256 - 1] === 32'h0) begin
            $fatal(1, "vector files incomplete");
        end

        rst_n = 1'b0;
        start = 1'b0;
        exponent = 4'd0;
        y_wr_en = 1'b0;
        y_wr_addr = 8'd0;
        y_wr_data = 32'd0;
        start_cycle = 0;
        z_count = 0;
        last_read = 0;
        bus_idle();
        repeat (3) @(posedge clk) #1;
        rst_n <= 1'b1;

        for (case_index = 0; case_index < CASES; case_index = case_index + 1) begin
            // Memories
            for (i = 0; i < 512; i = i + 1) begin
                @(posedge clk) #1;
                bus_write(2'd1, PART, 9'(i), c_mem[case_index * 512 + i]);
                y_wr_en   <= (i < 256);
                y_wr_addr <= 8'(i);
                y_wr_data <= y_mem[case_index * 256 + (i % 256)];
                if (i % 7 == 3) begin
                    @(posedge clk) #1;
                    bus_write(2'd1, 2'(PART + 1 + i % 3), 9'(i), {$urandom, $urandom});
                    y_wr_en <= 1'b0;
                    @(posedge clk) #1;
                    bus_write(2'(3 * (i % 2)), PART, 9'(i), {$urandom, $urandom});
                end
            end
            for (i = 0; i < 256; i = i + 1) begin
                @(posedge clk) #1;
                y_wr_en <= 1'b0;
                bus_write(2'd2, PART, 9'(i), {$urandom, w_mem[case_index * 256 + i]});
            end
            @(posedge clk) #1;
            bus_idle();
            repeat (5) @(posedge clk) #1;

            // MAC: start in one cycle, spectrum words from the fourth after
            exponent <= e_mem[case_index];
            @(posedge clk) #1;
            start <= 1'b1;
            start_cycle = cycle;
            z_count = 0;
            filler_write(0);
            @(posedge clk) #1;
            start <= 1'b0;
            filler_write(1);
            @(posedge clk) #1;
            filler_write(2);
            @(posedge clk) #1;
            filler_write(3);
            n = 4;
            for (p = 0; p < 128; p = p + 1) begin
                for (u = 0; u < 5; u = u + 1) begin
                    @(posedge clk) #1;
                    if (u == 4) begin
                        filler_write(n);
                        n = n + 1;
                    end else if (x_mem[case_index * 512 + p * 4 + u][48]) begin
                        bus_write(2'd0, 2'(u), {2'(u), 7'(p)}, {16'hffff, x_mem[case_index * 512 + p * 4 + u][47:0]});
                    end else begin
                        bus_idle();
                    end
                end
            end
            @(posedge clk) #1;
            bus_idle();
            repeat (60) @(posedge clk) #1;
            if (z_count != 256) begin
                $error("case %0d: %0d Z words", case_index, z_count);
                errors = errors + 1;
            end
            if (last_read - start_cycle > 644) begin
                $error("case %0d: last read at %0d", case_index, last_read - start_cycle);
                errors = errors + 1;
            end
            $display("case %0d: exponent %0d, first Z at +15, last read at +%0d", case_index, e_mem[case_index], last_read - start_cycle);
        end

        if (errors != 0) begin
            $fatal(1, "tb_mac: FAIL, %0d errors", errors);
        end
        $display("tb_mac: PASS, %0d cases", CASES);
        $finish;
    end

endmodule
