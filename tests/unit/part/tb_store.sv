// ----------------------------------------------------------------------------
// tb_store.sv
// Coefficient and weight store unit testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_store;

    localparam PART = 2'd2;

    reg clk = 1'b0;
    always #4.34 clk = ~clk;

    reg        dn_valid;
    reg [1:0]  dn_kind;
    reg [1:0]  dn_ant;
    reg [8:0]  dn_addr;
    reg [63:0] dn_data;
    reg        coef_rd_en;
    reg [8:0]  coef_rd_addr;
    reg        weight_rd_en;
    reg [7:0]  weight_rd_addr;

    wire [63:0] coef_rd_data;
    wire [31:0] weight_rd_data;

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

    reg [63:0] coef_model   [0:511];
    reg [31:0] weight_model [0:255];

    integer errors = 0;
    integer checks = 0;
    integer corrupt = 0;

    task automatic check_coef(input [8:0] addr);
        @(posedge clk) #1;
        coef_rd_en   <= 1'b1;
        coef_rd_addr <= addr;
        @(posedge clk) #1;
        coef_rd_en   <= 1'b0;
        @(posedge clk) #1;
        @(negedge clk);
        checks = checks + 1;
        if (coef_rd_data !== (coef_model[addr] ^ 64'(corrupt))) begin
            $error("coefficient %0d: %016x, expected %016x", addr, coef_rd_data, coef_model[addr]);
            errors = errors + 1;
        end
    endtask

    task automatic check_weight(input [7:0] addr);
        @(posedge clk) #1;
        weight_rd_en   <= 1'b1;
        weight_rd_addr <= addr;
        @(posedge clk) #1;
        weight_rd_en   <= 1'b0;
        @(posedge clk) #1;
        @(negedge clk);
        checks = checks + 1;
        if (weight_rd_data !== weight_model[addr]) begin
            $error("weight %0d: %08x, expected %08x", addr, weight_rd_data, weight_model[addr]);
            errors = errors + 1;
        end
    endtask

    initial begin
        integer i;
        integer n;
        void'($value$plusargs("corrupt=%h", corrupt));
        dn_valid = 1'b0;
        dn_kind = 2'd0;
        dn_ant = 2'd0;
        dn_addr = 9'd0;
        dn_data = 64'd0;
        coef_rd_en = 1'b0;
        coef_rd_addr = 9'd0;
        weight_rd_en = 1'b0;
        weight_rd_addr = 8'd0;
        repeat (2) @(posedge clk) #1;

        // Every word once, by this partition
        for (i = 0; i < 512; i = i + 1) begin
            @(posedge clk) #1;
            dn_valid <= 1'b1;
            dn_kind  <= 2'd1;
            dn_ant   <= PART;
            dn_addr  <= 9'(i);
            dn_data  <= {$urandom, $urandom};
            #1;
            coef_model[i] = dn_data;
        end
        for (i = 0; i < 256; i = i + 1) begin
            @(posedge clk) #1;
            dn_kind <= 2'd2;
            dn_addr <= {1'b1, 8'(i)};
            dn_data <= {$urandom, $urandom};
            #1;
            weight_model[i] = dn_data[31:0];
        end

        // Words for other partitions, spectrum and unused kinds are ignored
        for (n = 0; n < 3000; n = n + 1) begin
            @(posedge clk) #1;
            dn_valid <= 1'b1;
            dn_kind  <= 2'($urandom_range(0, 3));
            dn_ant   <= 2'($urandom_range(0, 3));
            dn_addr  <= 9'($urandom);
            dn_data  <= {$urandom, $urandom};
            #1;
            if (dn_ant == PART && dn_kind == 2'd1) begin
                coef_model[dn_addr] = dn_data;
            end
            if (dn_ant == PART && dn_kind == 2'd2) begin
                weight_model[dn_addr[7:0]] = dn_data[31:0];
            end
        end
        @(posedge clk) #1;
        dn_valid <= 1'b0;

        for (i = 0; i < 512; i = i + 1) begin
            check_coef(9'(i));
        end
        for (i = 0; i < 256; i = i + 1) begin
            check_weight(8'(i));
        end

        // A write that meets a read takes the port
        @(posedge clk) #1;
        dn_valid     <= 1'b1;
        dn_kind      <= 2'd1;
        dn_ant       <= PART;
        dn_addr      <= 9'd77;
        dn_data      <= 64'h0123456789abcdef;
        coef_rd_en   <= 1'b1;
        coef_rd_addr <= 9'd300;
        @(posedge clk) #1;
        dn_valid   <= 1'b0;
        coef_rd_en <= 1'b0;
        coef_model[77] = 64'h0123456789abcdef;
        check_coef(9'd77);
        check_coef(9'd300);

        if (errors != 0) begin
            $fatal(1, "tb_store: FAIL, %0d errors", errors);
        end
        $display("tb_store: PASS, %0d checks", checks);
        $finish;
    end

endmodule
