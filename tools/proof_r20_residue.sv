// Release 1.4 residue on early phasors

module notch_residue_r14 (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              res_first,
    input  logic              res_add,
    input  logic signed [9:0] lane0_cos,
    input  logic signed [9:0] lane0_sin,
    input  logic              res_word,
    input  logic              res_last,
    input  logic [63:0]       notched,
    input  logic [3:0][19:0]  early_phasor,

    output logic [47:0]       res_c
);

    // Delay the phasors by the channel's error_phasor stage of release 1.4,
    // which also resets to zero and loads every cycle.
    logic [3:0][19:0] lane_phasor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_phasor <= '0;
        end else begin
            lane_phasor <= early_phasor;
        end
    end

    notch_residue u_residue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .res_first   (res_first),
        .res_add     (res_add),
        .lane0_cos   (lane0_cos),
        .lane0_sin   (lane0_sin),
        .res_word    (res_word),
        .res_last    (res_last),
        .notched     (notched),
        .lane_phasor (lane_phasor),
        .res_c       (res_c)
    );

endmodule
