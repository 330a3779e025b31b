// ----------------------------------------------------------------------------
// fdic_fft_check.sv
// FFT engine port sequence and timing checker
// ----------------------------------------------------------------------------
module fdic_fft_check #(
    parameter string NAME = "fft"
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       busy,
    input  logic       done,
    input  logic       rd_en,
    input  logic [7:0] rd_addr,
    input  logic       rd_stage0,
    input  logic       wr_en,
    input  logic [7:0] wr_addr,
    output int         errors,
    output int         last_cycles,
    output int         first_read,
    output int         read_slack
);

    int cycle;
    int start_cycle;
    int reads;
    int writes;
    bit running;

    function automatic logic [7:0] place(input int count);
        logic [7:0] c;
        c = count[7:0];
        case (count / 256)
            0: return {c[1:0], c[7:2]};
            1: return {c[7:6], c[1:0], c[5:2]};
            2: return {c[7:4], c[1:0], c[3:2]};
            default: return c;
        endcase
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR %s: cycle %0d: %s", NAME, cycle - start_cycle, text);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        running = 0;
        reads = 0;
        writes = 0;
        last_cycles = 0;
        first_read = -1;
        read_slack = 1 << 30;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            // Start and busy
            if (start && !busy) begin
                if (running) fail("start accepted while running");
                running <= 1;
                start_cycle <= cycle;
                reads <= 0;
                writes <= 0;
                first_read <= -1;
                read_slack <= 1 << 30;
            end
            if (running && !done && !busy) fail("busy low before done");
            if (!running && busy) fail("busy high while idle");

            // Reads: order, stage flag, stage-0 deadline and drain
            if (rd_en) begin
                if (!running || reads >= 1024) begin
                    fail("read outside a transform");
                end else begin
                    if (rd_addr !== place(reads)) fail($sformatf("read %0d at %0d, expected %0d", reads, rd_addr, place(reads)));
                    if (rd_stage0 !== (reads < 256)) fail($sformatf("read %0d has rd_stage0 %b", reads, rd_stage0));
                    if (reads >= 256 && writes < 256 * (reads / 256)) fail($sformatf("read %0d before stage %0d drained", reads, reads / 256 - 1));
                    if (reads == 0) begin
                        first_read <= cycle - start_cycle;
                        if (cycle - start_cycle > 3) fail("first read later than 3 cycles after start");
                    end else if (reads < 256 && cycle - start_cycle != first_read + reads) begin
                        fail($sformatf("stage-0 read %0d not in the cycle after read %0d", reads, reads - 1));
                    end
                    if (reads < 256 && rd_addr < 128) begin
                        if (cycle - start_cycle >= 4 * rd_addr + 12) fail($sformatf("index %0d read at %0d", rd_addr, cycle - start_cycle));
                        if (4 * rd_addr + 12 - (cycle - start_cycle) < read_slack) read_slack <= 4 * rd_addr + 12 - (cycle - start_cycle);
                    end
                end
                reads <= reads + 1;
            end else if (rd_stage0) begin
                fail("rd_stage0 without rd_en");
            end

            // Writes
            if (wr_en) begin
                if (!running || writes >= 1024) begin
                    fail("write outside a transform");
                end else if (wr_addr !== place(writes)) begin
                    fail($sformatf("write %0d at %0d, expected %0d", writes, wr_addr, place(writes)));
                end
                writes <= writes + 1;
            end

            // Done
            if (done) begin
                if (!running) fail("done while idle");
                if (busy) fail("busy high at done");
                if (reads != 1024 || writes != 1024) fail($sformatf("done after %0d reads and %0d writes", reads, writes));
                running <= 0;
                last_cycles <= cycle - start_cycle;
            end
        end
    end

endmodule
