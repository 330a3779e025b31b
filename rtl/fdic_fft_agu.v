// ----------------------------------------------------------------------------
// fdic_fft_agu.v
// FFT read, twiddle and write address generation
// ----------------------------------------------------------------------------
module fdic_fft_agu (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [1:0] stage,
    input  wire       read_step,
    input  wire       twiddle_step,
    input  wire       write_step,
    output wire [7:0] read_addr,
    output wire       read_last,
    output reg  [5:0] rotation,
    output wire [1:0] twiddle_leg,
    output wire [7:0] write_addr,
    output wire       write_last
);

    // Each count is {butterfly[5:0], leg[1:0]} within the stage
    reg [7:0] read_count;
    reg [7:0] twiddle_count;
    reg [7:0] write_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count    <= 8'd0;
            twiddle_count <= 8'd0;
            write_count   <= 8'd0;
        end else begin
            if (read_step) begin
                read_count <= read_count + 8'd1;
            end
            if (twiddle_step) begin
                twiddle_count <= twiddle_count + 8'd1;
            end
            if (write_step) begin
                write_count <= write_count + 8'd1;
            end
        end
    end

    // Leg goes in just above the offset within the group
    function [7:0] place;
        input [1:0] stage_number;
        input [7:0] count;
        begin
            case (stage_number)
                2'd0: place = {count[1:0], count[7:2]};
                2'd1: place = {count[7:6], count[1:0], count[5:2]};
                2'd2: place = {count[7:4], count[1:0], count[3:2]};
                default: place = count;
            endcase
        end
    endfunction

    assign read_addr  = place(stage, read_count);
    assign write_addr = place(stage, write_count);
    assign read_last  = &read_count;
    assign write_last = &write_count;

    // Twiddle step n * 4^stage, modulo 64
    always @(*) begin
        case (stage)
            2'd0: rotation = twiddle_count[7:2];
            2'd1: rotation = {twiddle_count[5:2], 2'b00};
            2'd2: rotation = {twiddle_count[3:2], 4'b0000};
            default: rotation = 6'd0;
        endcase
    end

    assign twiddle_leg = twiddle_count[1:0];

endmodule
