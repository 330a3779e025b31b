// ----------------------------------------------------------------------------
// fdic_output.v
// Block records, output reads, scaling and output port
// ----------------------------------------------------------------------------
module fdic_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        mac_go,
    output reg         block_arm,
    output reg         block_mem,

    input  wire        ifft_done,
    input  wire        ifft_mem,
    input  wire [3:0]  ifft_exp,

    output reg         rd_en,
    output reg         rd_mem,
    output reg  [7:0]  rd_addr,
    input  wire [31:0] rd_data0,
    input  wire [31:0] rd_data1,

    output reg  [23:0] out_data,
    output reg         out_valid,
    input  wire        out_ready,

    output reg         zero_inc,
    output reg         lost_inc,
    output reg  [3:0]  last_exp
);

    // ------------------------------------------------------------------------
    // Memory state and block records
    // ------------------------------------------------------------------------
    reg         parity;
    reg  [1:0]  mem_busy;
    reg  [1:0]  mem_done;
    reg  [7:0]  mem_exp;
    reg  [1:0]  record [0:3];
    reg  [1:0]  rec_tail;
    reg  [1:0]  rec_issue;
    reg  [1:0]  rec_head;
    reg  [2:0]  rec_count;
    reg  [2:0]  rec_unissued;

    wire        sent_last;
    wire        sent_zero;
    wire        sent_mem;
    wire        issue_last;

    wire        rec_full = (rec_count == 3'd4);
    wire        alloc_zero = mem_busy[parity];
    wire        push = mac_go & ~rec_full;
    wire        mem_release = sent_last & ~sent_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            block_arm <= 1'b0;
            block_mem <= 1'b0;
            zero_inc <= 1'b0;
            lost_inc <= 1'b0;
            rec_tail <= 2'd0;
            rec_issue <= 2'd0;
            rec_head <= 2'd0;
            rec_count <= 3'd0;
            rec_unissued <= 3'd0;
        end else begin
            block_arm <= push & ~alloc_zero;
            block_mem <= parity;
            zero_inc <= push & alloc_zero;
            lost_inc <= mac_go & rec_full;
            if (mac_go) begin
                parity <= ~parity;
            end
            if (push) begin
                rec_tail <= rec_tail + 2'd1;
            end
            if (issue_last) begin
                rec_issue <= rec_issue + 2'd1;
            end
            if (sent_last) begin
                rec_head <= rec_head + 2'd1;
            end
            rec_count <= rec_count + {2'd0, push} - {2'd0, sent_last};
            rec_unissued <= rec_unissued + {2'd0, push} - {2'd0, issue_last};
        end
    end

    always @(posedge clk) begin
        if (push) begin
            record[rec_tail] <= {alloc_zero, parity};
        end
    end

    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_busy <= 2'd0;
            mem_done <= 2'd0;
            mem_exp <= 8'd0;
            last_exp <= 4'd0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (push && !alloc_zero && parity == i[0]) begin
                    mem_busy[i] <= 1'b1;
                end else if (mem_release && sent_mem == i[0]) begin
                    mem_busy[i] <= 1'b0;
                end
                if (ifft_done && ifft_mem == i[0]) begin
                    mem_done[i] <= 1'b1;
                    mem_exp[4*i +: 4] <= ifft_exp;
                end else if (mem_release && sent_mem == i[0]) begin
                    mem_done[i] <= 1'b0;
                end
            end
            if (ifft_done) begin
                last_exp <= ifft_exp;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read issue, samples 128 to 255 of the block in digit-reversed order
    // ------------------------------------------------------------------------
    reg  [6:0]  sample;
    reg  [3:0]  outstanding;
    wire        delivered;

    wire [1:0]  issue_rec = record[rec_issue];
    wire        issue_zero = issue_rec[1];
    wire        issue_mem = issue_rec[0];
    wire        issue_ready = issue_zero | mem_done[issue_mem] | (ifft_done & (ifft_mem == issue_mem));
    wire        issue = (rec_unissued != 3'd0) & issue_ready & (outstanding != 4'd8);
    wire [7:0]  index = {1'b1, sample};
    wire [7:0]  reversed = {index[1:0], index[3:2], index[5:4], index[7:6]};
    wire [3:0]  issue_exp = (ifft_done & (ifft_mem == issue_mem)) ? ifft_exp : mem_exp[4*issue_mem +: 4];

    assign issue_last = issue & (sample == 7'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 7'd0;
            outstanding <= 4'd0;
            rd_en <= 1'b0;
        end else begin
            if (issue) begin
                sample <= sample + 7'd1;
            end
            outstanding <= outstanding + {3'd0, issue} - {3'd0, delivered};
            rd_en <= issue & ~issue_zero;
        end
    end

    // Tags follow the read to its data
    reg  [2:0]  tag_valid;
    reg  [2:0]  tag_zero;
    reg  [2:0]  tag_mem;
    reg  [2:0]  tag_last;
    reg  [11:0] tag_exp;
    wire        issue_clk;

    fdic_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gclk        (issue_clk)
    );

    always @(posedge issue_clk) begin
        rd_mem <= issue_mem;
        rd_addr <= reversed;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], issue};
        end
    end

    always @(posedge clk) begin
        tag_zero <= {tag_zero[1:0], issue_zero};
        tag_mem <= {tag_mem[1:0], issue_mem};
        tag_last <= {tag_last[1:0], issue_last};
        tag_exp <= {tag_exp[7:0], issue_exp};
    end

    // ------------------------------------------------------------------------
    // Scaling by 2^(exponent - 8), rounded, saturated to 12 bits
    // ------------------------------------------------------------------------
    // The rounding sum is registered and the shift and saturation follow in
    // the next cycle, which keeps both halves within the period.
    wire [31:0] word = tag_mem[2] ? rd_data1 : rd_data0;
    wire [3:0]  exponent = tag_exp[11:8];
    wire [24:0] round_bit = 25'd1 << (5'd15 - {1'b0, exponent});

    reg         scale_valid;
    reg         scale_zero;
    reg         scale_mem;
    reg         scale_last;
    reg  [4:0]  right;
    reg  signed [24:0] wide_i;
    reg  signed [24:0] wide_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= tag_valid[2];
        end
    end

    always @(posedge clk) begin
        scale_zero <= tag_zero[2];
        scale_mem <= tag_mem[2];
        scale_last <= tag_last[2];
        right <= 5'd16 - {1'b0, exponent};
        wide_i <= {word[31], word[31:16], 8'd0} + round_bit;
        wide_q <= {word[15], word[15:0], 8'd0} + round_bit;
    end

    wire [24:0] shifted_i = wide_i >>> right;
    wire [24:0] shifted_q = wide_q >>> right;

    function [11:0] sat12;
        input [24:0] value;
        begin
            if (!value[24] && (value[23:11] != 13'd0)) begin
                sat12 = 12'h7ff;
            end else if (value[24] && (value[23:11] != 13'h1fff)) begin
                sat12 = 12'h800;
            end else begin
                sat12 = value[11:0];
            end
        end
    endfunction

    wire [23:0] scaled = scale_zero ? 24'd0 : {sat12(shifted_i), sat12(shifted_q)};

    // ------------------------------------------------------------------------
    // Output FIFO with bypass, and the port register
    // ------------------------------------------------------------------------
    wire [26:0] arriving = {scale_last, scale_zero, scale_mem, scaled};
    wire        arrive = scale_valid;

    wire [215:0] fifo_flat;
    reg  [2:0]  fifo_wr;
    reg  [2:0]  fifo_rd;
    reg  [3:0]  fifo_count;
    reg  [2:0]  out_tag;

    wire        fifo_empty = (fifo_count == 4'd0);
    wire        take = ~out_valid | out_ready;
    wire        load = take & (~fifo_empty | arrive);
    wire        fifo_pop = take & ~fifo_empty;
    wire        fifo_push = arrive & ~(take & fifo_empty);
    wire [26:0] next_word = fifo_empty ? arriving : fifo_flat[27*fifo_rd +: 27];

    assign delivered = load;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_fifo
            wire        entry_clk;
            reg  [26:0] entry;

            fdic_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (fifo_push & (fifo_wr == e)),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= arriving;
            end

            assign fifo_flat[27*e +: 27] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr <= 3'd0;
            fifo_rd <= 3'd0;
            fifo_count <= 4'd0;
            out_valid <= 1'b0;
            out_tag <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_wr <= fifo_wr + 3'd1;
            end
            if (fifo_pop) begin
                fifo_rd <= fifo_rd + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
            if (take) begin
                out_valid <= load;
            end
            if (load) begin
                out_tag <= next_word[26:24];
            end
        end
    end

    wire out_clk;

    fdic_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= next_word[23:0];
    end

    assign sent_last = out_valid & out_ready & out_tag[2];
    assign sent_zero = out_tag[1];
    assign sent_mem = out_tag[0];

endmodule
