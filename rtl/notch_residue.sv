// Notch residue sums

module notch_residue (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              res_first,
    input  logic              res_add,
    input  logic              res_done,
    input  logic signed [9:0] lane0_cos,
    input  logic signed [9:0] lane0_sin,
    input  logic [31:0]       amp_cancel,
    output logic [47:0]       res_c
);

    // running sums and the operands of the latest period
    logic signed [19:0] sum1_re;
    logic signed [19:0] sum1_im;
    logic signed [37:0] sum2_re;
    logic signed [37:0] sum2_im;
    logic [31:0]        period_amp;
    logic [19:0]        period_phasor;

    // serial complex multiply, most significant multiplier bit first
    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] PRODUCT = 2'd1;
    localparam logic [1:0] ADD     = 2'd2;
    localparam logic [1:0] WEIGHT  = 2'd3;

    logic [1:0]         state;
    logic [3:0]         bit_index;
    logic signed [36:0] acc_re;
    logic signed [36:0] acc_im;
    logic               bit_re;
    logic               bit_im;
    logic signed [36:0] mult_re;
    logic signed [36:0] mult_im;
    logic signed [36:0] next_re;
    logic signed [36:0] next_im;

    logic [15:0] phasor_re;
    logic [15:0] phasor_im;
    logic [15:0] amp_re;
    logic [15:0] amp_im;

    assign phasor_re = 16'($signed(period_phasor[9:0]));
    assign phasor_im = 16'($signed(period_phasor[19:10]));
    assign amp_re = period_amp[15:0];
    assign amp_im = period_amp[31:16];

    // pick the multiplier bits and multiplicand for the step
    always_comb begin
        if (state == PRODUCT) begin
            bit_re  = phasor_re[bit_index];
            bit_im  = phasor_im[bit_index];
            mult_re = 37'($signed(period_amp[15:0]));
            mult_im = 37'($signed(period_amp[31:16]));
        end else begin
            bit_re  = amp_re[bit_index];
            bit_im  = amp_im[bit_index];
            mult_re = 37'(sum1_re);
            mult_im = 37'(sum1_im);
        end
    end

    always_comb begin
        logic signed [36:0] part_re;
        logic signed [36:0] part_im;
        part_re = {acc_re[35:0], 1'b0};
        part_im = {acc_im[35:0], 1'b0};
        if (bit_index == 4'd15) begin
            next_re = part_re - (bit_re ? mult_re : 37'sd0) + (bit_im ? mult_im : 37'sd0);
            next_im = part_im - (bit_re ? mult_im : 37'sd0) - (bit_im ? mult_re : 37'sd0);
        end else begin
            next_re = part_re + (bit_re ? mult_re : 37'sd0) - (bit_im ? mult_im : 37'sd0);
            next_im = part_im + (bit_re ? mult_im : 37'sd0) + (bit_im ? mult_re : 37'sd0);
        end
    end

    // residue of the window
    logic signed [38:0] full_re;
    logic signed [38:0] full_im;

    assign full_re = 39'(acc_re) - 39'(sum2_re);
    assign full_im = 39'(acc_im) - 39'(sum2_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum1_re       <= '0;
            sum1_im       <= '0;
            sum2_re       <= '0;
            sum2_im       <= '0;
            period_amp    <= '0;
            period_phasor <= '0;
            state         <= IDLE;
            bit_index     <= '0;
            acc_re        <= '0;
            acc_im        <= '0;
            res_c         <= '0;
        end else begin
            if (res_add) begin
                // take the period's phasor and amplitude
                if (res_first) begin
                    sum1_re <= 20'(lane0_cos);
                    sum1_im <= 20'(lane0_sin);
                    sum2_re <= '0;
                    sum2_im <= '0;
                end else begin
                    sum1_re <= sum1_re + 20'(lane0_cos);
                    sum1_im <= sum1_im + 20'(lane0_sin);
                end
                period_amp    <= amp_cancel;
                period_phasor <= {lane0_sin, lane0_cos};
                state         <= PRODUCT;
                bit_index     <= 4'd15;
                acc_re        <= '0;
                acc_im        <= '0;
            end else begin
                case (state)
                    PRODUCT, WEIGHT: begin
                        acc_re    <= next_re;
                        acc_im    <= next_im;
                        bit_index <= bit_index - 4'd1;
                        if (bit_index == 4'd0) begin
                            state <= (state == PRODUCT) ? ADD : IDLE;
                        end
                    end
                    ADD: begin
                        // add the period product, then weight the phasor sum
                        sum2_re   <= sum2_re + 38'(acc_re);
                        sum2_im   <= sum2_im + 38'(acc_im);
                        acc_re    <= '0;
                        acc_im    <= '0;
                        bit_index <= 4'd15;
                        state     <= WEIGHT;
                    end
                    default: begin
                    end
                endcase
            end

            // publish C when the window ends
            if (res_done) begin
                res_c <= {saturate_round(full_im), saturate_round(full_re)};
            end
        end
    end

    function automatic logic [23:0] saturate_round(input logic signed [38:0] value);
        logic signed [38:0] rounded;
        rounded = (value + 39'sd256) >>> 9;
        if (rounded > 39'sd8388607) begin
            saturate_round = 24'h7fffff;
        end else if (rounded < -39'sd8388608) begin
            saturate_round = 24'h800000;
        end else begin
            saturate_round = rounded[23:0];
        end
    endfunction

endmodule
