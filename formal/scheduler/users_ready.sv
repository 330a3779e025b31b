// ----------------------------------------------------------------------------
// users_ready.sv
// users_ready of the spectrum buffer as a register
// ----------------------------------------------------------------------------
module spec_buffer_ready (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        enable,
    input wire [47:0] usr_data,
    input wire [1:0]  usr_user,
    input wire [6:0]  usr_pair,
    input wire        usr_valid,
    input wire        usr_hold,
    input wire [3:0]  user_off,
    input wire [3:0]  user_off_next,
    input wire        mac_go
);

    wire [3:0]  users_ready;
    wire [3:0]  users_ready_next;

    fdic_spec_buffer u_spec_buffer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .enable           (enable),
        .usr_data         (usr_data),
        .usr_user         (usr_user),
        .usr_pair         (usr_pair),
        .usr_valid        (usr_valid),
        .usr_ready        (),
        .usr_hold         (usr_hold),
        .user_off         (user_off),
        .user_off_next    (user_off_next),
        .mac_go           (mac_go),
        .users_ready      (users_ready),
        .users_ready_next (users_ready_next),
        .users_taken      (),
        .spec_valid       (),
        .spec_addr        (),
        .spec_data        (),
        .drop_inc         (),
        .late_inc         ()
    );

    // The register that prediction.sv puts in place of the buffer
    reg  [3:0]  model_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_ready <= 4'd0;
        end else begin
            model_ready <= users_ready_next;
        end
    end

    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
        ready_registered: assert (users_ready == model_ready);
    end

endmodule
