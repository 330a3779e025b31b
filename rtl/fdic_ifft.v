// ----------------------------------------------------------------------------
// fdic_ifft.v
// Inverse transform engine and the two IFFT memories
// ----------------------------------------------------------------------------
module fdic_ifft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        sum_wr_en,
    input  wire        sum_wr_mem,
    input  wire [7:0]  sum_wr_addr,
    input  wire [31:0] sum_wr_data,
    input  wire        sum_done,
    input  wire [14:0] sum_peak,

    input  wire        out_rd_en,
    input  wire        out_rd_mem,
    input  wire [7:0]  out_rd_addr,
    output wire [31:0] rd_data0,
    output wire [31:0] rd_data1,

    output wire        ifft_done,
    output wire        ifft_mem,
    output wire [3:0]  ifft_exp
);

    // Start control
    // A block whose sums finish while the engine still runs waits here.
    reg         running;
    reg         engine_mem;
    reg         pending;
    reg         pending_mem;
    reg  [14:0] pending_peak;

    wire        start = (sum_done | pending) & ~running;
    wire        start_mem = pending ? pending_mem : sum_wr_mem;
    wire [14:0] start_peak = pending ? pending_peak : sum_peak;
    wire        engine_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            engine_mem <= 1'b0;
            pending <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
                engine_mem <= start_mem;
            end else if (engine_done) begin
                running <= 1'b0;
            end
            if (start & pending) begin
                pending <= sum_done;
            end else if (sum_done & ~start) begin
                pending <= 1'b1;
            end
        end
    end

    wire        pending_clk;

    fdic_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (sum_done & (running | pending)),
        .test_enable (scan_en),
        .gclk        (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_mem <= sum_wr_mem;
        pending_peak <= sum_peak;
    end

    // Engine
    wire        engine_busy;
    wire        engine_rd_en;
    wire [7:0]  engine_rd_addr;
    wire        engine_rd_stage0;
    wire [31:0] engine_rd_data;
    wire        engine_wr_en;
    wire [7:0]  engine_wr_addr;
    wire [31:0] engine_wr_data;

    fdic_fft #(
        .INVERSE (1)
    ) u_engine (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .start     (start),
        .in_peak   (start_peak),
        .in_exp    (4'd2),
        .busy      (engine_busy),
        .done      (engine_done),
        .exponent  (ifft_exp),
        .rd_en     (engine_rd_en),
        .rd_addr   (engine_rd_addr),
        .rd_stage0 (engine_rd_stage0),
        .rd_data   (engine_rd_data),
        .wr_en     (engine_wr_en),
        .wr_addr   (engine_wr_addr),
        .wr_data   (engine_wr_data)
    );

    assign ifft_done = engine_done;
    assign ifft_mem = engine_mem;

    // Memory ports
    // The engine owns both ports of its memory while it runs. The sums and
    // the output use the ports of a memory only in its other phases. The last
    // sum is written in the start cycle, so the write port passes to the
    // engine one cycle after the read port.
    wire        engine_sel = start ? start_mem : engine_mem;
    wire        engine_on = start | running;
    wire [1:0]  engine_reads = {engine_on & engine_sel, engine_on & ~engine_sel};
    wire [1:0]  engine_writes = {running & engine_mem, running & ~engine_mem};

    wire [1:0]  mem_wr_en;
    wire [15:0] mem_wr_addr;
    wire [63:0] mem_wr_data;
    wire [1:0]  mem_rd_en;
    wire [15:0] mem_rd_addr;
    wire [63:0] mem_rd_data;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_mem
            assign mem_wr_en[i] = engine_writes[i] ? engine_wr_en : (sum_wr_en & (sum_wr_mem == i));
            assign mem_wr_addr[8*i +: 8] = engine_writes[i] ? engine_wr_addr : sum_wr_addr;
            assign mem_wr_data[32*i +: 32] = engine_writes[i] ? engine_wr_data : sum_wr_data;
            assign mem_rd_en[i] = engine_reads[i] ? engine_rd_en : (out_rd_en & (out_rd_mem == i));
            assign mem_rd_addr[8*i +: 8] = engine_reads[i] ? engine_rd_addr : out_rd_addr;

            fdic_sram_2p_256x32 u_mem (
                .clk     (clk),
                .scan_en (scan_en),
                .wr_en   (mem_wr_en[i]),
                .wr_addr (mem_wr_addr[8*i +: 8]),
                .wr_data (mem_wr_data[32*i +: 32]),
                .rd_en   (mem_rd_en[i]),
                .rd_addr (mem_rd_addr[8*i +: 8]),
                .rd_data (mem_rd_data[32*i +: 32])
            );
        end
    endgenerate

    assign engine_rd_data = engine_mem ? mem_rd_data[63:32] : mem_rd_data[31:0];
    assign rd_data0 = mem_rd_data[31:0];
    assign rd_data1 = mem_rd_data[63:32];

    wire unused_engine = engine_busy | engine_rd_stage0;

endmodule
