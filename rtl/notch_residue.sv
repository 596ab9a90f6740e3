// Notch residue projection

module notch_residue (
    input  logic              clk,
    input  logic              rst_n,

    // period starts, with the lane 0 phasor of the period's first word
    input  logic              res_first,
    input  logic              res_add,
    input  logic signed [9:0] lane0_cos,
    input  logic signed [9:0] lane0_sin,

    // notched word m and its lane phasors in cycle m+1
    input  logic              res_word,
    input  logic              res_last,
    input  logic [63:0]       notched,
    input  logic [3:0][19:0]  lane_phasor,

    output logic [47:0]       res_c
);

    // lane of the period, the period index modulo 4
    logic [1:0] lane;

    // select the lane's sample and phasor
    logic [3:0][15:0]  samples;
    logic [15:0]       sample;
    logic signed [7:0] sample_re;
    logic signed [7:0] sample_im;
    logic [19:0]       phasor;

    assign samples   = notched;
    assign sample    = samples[lane];
    assign sample_re = sample[7:0];
    assign sample_im = sample[15:8];
    assign phasor    = lane_phasor[lane];

    // signed cosine and sine of the lane
    logic [1:0]        quadrant;
    logic [8:0]        cos_magnitude;
    logic [8:0]        sin_magnitude;
    logic signed [9:0] cosine;
    logic signed [9:0] sine;

    assign quadrant      = phasor[19:18];
    assign cos_magnitude = quadrant[0] ? phasor[8:0] : phasor[17:9];
    assign sin_magnitude = quadrant[0] ? phasor[17:9] : phasor[8:0];
    assign cosine        = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude})
                                                       : $signed({1'b0, cos_magnitude});
    assign sine          = quadrant[1] ? -$signed({1'b0, sin_magnitude})
                                       : $signed({1'b0, sin_magnitude});

    // project the sample on the phasor
    logic signed [17:0] project_re;
    logic signed [17:0] project_im;

    assign project_re = 18'(sample_re * cosine) + 18'(sample_im * sine);
    assign project_im = 18'(sample_im * cosine) - 18'(sample_re * sine);

    // word stage
    logic signed [17:0] word_re;
    logic signed [17:0] word_im;
    logic               word_on;
    logic               word_last;
    logic               first_product;
    logic               word_first;

    // The period sum leaves out the factor 4 and starts at 256, so that
    // bits 24 to 9 of the last sum are rshr(e_i, 11) without an adder.
    localparam logic signed [24:0] PERIOD_ROUND = 25'sd256;

    logic signed [24:0] period_re;
    logic signed [24:0] period_im;
    logic signed [24:0] period_next_re;
    logic signed [24:0] period_next_im;

    assign period_next_re = (word_first ? PERIOD_ROUND : period_re) + 25'(word_re);
    assign period_next_im = (word_first ? PERIOD_ROUND : period_im) + 25'(word_im);

    // phasor of the period, and its copy for the multiply after the period ends
    logic [19:0] period_phasor;
    logic [9:0]  factor_cos;
    logic [9:0]  factor_sin;

    // Serial multiply by the phasor, least significant bit first, into X.
    // The real part of the period sum goes first, then the imaginary part.
    logic               running;
    logic               second;
    logic [3:0]         step;
    logic signed [24:0] shifted;
    logic signed [15:0] held_im;
    logic               sign_step;
    logic               bit_re;
    logic               bit_im;
    logic               subtract_re;
    logic               subtract_im;
    logic signed [35:0] term_re;
    logic signed [35:0] term_im;

    // start X at 256 for the same reason, so that C is bits 35 to 9 saturated
    localparam logic signed [35:0] TOTAL_ROUND = 36'sd256;

    logic signed [35:0] total_re;
    logic signed [35:0] total_im;

    assign sign_step   = step == 4'd9;
    assign bit_re      = second ? factor_sin[0] : factor_cos[0];
    assign bit_im      = second ? factor_cos[0] : factor_sin[0];

    // negate the sign bit's term, and the sine term of the imaginary part in re(X)
    assign subtract_re = second ^ sign_step;
    assign subtract_im = sign_step;
    assign term_re     = bit_re ? 36'(shifted) : 36'sd0;
    assign term_im     = bit_im ? 36'(shifted) : 36'sd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane          <= '0;
            word_re       <= '0;
            word_im       <= '0;
            word_on       <= 1'b0;
            word_last     <= 1'b0;
            first_product <= 1'b0;
            word_first    <= 1'b0;
            period_re     <= '0;
            period_im     <= '0;
            period_phasor <= '0;
            factor_cos    <= '0;
            factor_sin    <= '0;
            running       <= 1'b0;
            second        <= 1'b0;
            step          <= '0;
            shifted       <= '0;
            held_im       <= '0;
            total_re      <= '0;
            total_im      <= '0;
            res_c         <= '0;
        end else begin
            // step to the next lane at each period start
            if (res_add) begin
                lane <= res_first ? 2'd0 : lane + 2'd1;
            end

            // register the word's projection
            word_re       <= project_re;
            word_im       <= project_im;
            word_on       <= res_word;
            word_last     <= res_last;
            first_product <= res_add;
            word_first    <= first_product;

            // sum the words of the period
            if (word_on) begin
                period_re <= period_next_re;
                period_im <= period_next_im;
            end

            // take the phasor at the period start, hand it over at the last word
            if (res_add) begin
                period_phasor <= {lane0_sin, lane0_cos};
            end
            if (res_last) begin
                factor_cos <= period_phasor[9:0];
                factor_sin <= period_phasor[19:10];
            end

            // start the multiply with the rounded period sum
            if (word_on && word_last) begin
                running <= 1'b1;
                second  <= 1'b0;
                step    <= '0;
                shifted <= 25'($signed(period_next_re[24:9]));
                held_im <= period_next_im[24:9];
            end else if (running) begin
                factor_cos <= {factor_cos[0], factor_cos[9:1]};
                factor_sin <= {factor_sin[0], factor_sin[9:1]};
                if (sign_step) begin
                    second  <= 1'b1;
                    running <= !second;
                    step    <= '0;
                    shifted <= 25'(held_im);
                end else begin
                    step    <= step + 4'd1;
                    shifted <= shifted <<< 1;
                end
            end

            // restart X at the first period, then add each step's term
            if (res_first) begin
                total_re <= TOTAL_ROUND;
                total_im <= TOTAL_ROUND;
            end else if (running) begin
                total_re <= subtract_re ? total_re - term_re : total_re + term_re;
                total_im <= subtract_im ? total_im - term_im : total_im + term_im;
            end

            // scale X into C, which the regenerator takes at its start
            res_c <= {saturate_24(total_im[35:9]), saturate_24(total_re[35:9])};
        end
    end

    function automatic logic [23:0] saturate_24(input logic signed [26:0] value);
        if (value > 27'sd8388607) begin
            saturate_24 = 24'h7fffff;
        end else if (value < -27'sd8388608) begin
            saturate_24 = 24'h800000;
        end else begin
            saturate_24 = value[23:0];
        end
    endfunction

endmodule
