// ----------------------------------------------------------------------------
// fdic_counter.v
// Saturating event counter with synchronous clear
// ----------------------------------------------------------------------------
module fdic_counter #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             clear,
    input  wire [2:0]       inc,
    output reg  [WIDTH-1:0] count
);

    wire             count_clk;
    wire [WIDTH-1:0] base = clear ? {WIDTH{1'b0}} : count;
    wire [WIDTH:0]   sum = {1'b0, base} + {{(WIDTH-2){1'b0}}, inc};

    fdic_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | (inc != 3'd0)),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {WIDTH{1'b0}};
        end else if (sum[WIDTH]) begin
            count <= {WIDTH{1'b1}};
        end else begin
            count <= sum[WIDTH-1:0];
        end
    end

endmodule
