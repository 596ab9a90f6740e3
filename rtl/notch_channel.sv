// Notch oscillator, canceller products and amplitude update

module notch_channel (
    input  logic                    clk,
    input  logic                    rst_n,

    // symbol word controls, valid in the cycle of symbol word S
    input  logic                    symbol,
    input  logic                    cir_busy,
    input  logic                    active,
    input  logic                    restart,
    input  logic                    release_notch,
    input  logic [19:0]             new_freq,
    input  logic                    amp_apply,
    input  logic [31:0]             amp_value,
    input  logic                    adapt,
    input  logic [4:0]              mu,
    input  logic                    fixed,
    input  logic                    loop_en,
    input  logic [4:0]              loop_step,

    // residual signs of the word before
    input  logic                    error_sym,
    input  logic                    error_valid,
    input  logic [7:0]              error_sign,

    // products for the canceller, word m in cycle m
    output logic [3:0][9:0]         cancel_re,
    output logic [3:0][9:0]         cancel_im,

    // residue taps and status
    output logic signed [9:0]       lane0_cos,
    output logic signed [9:0]       lane0_sin,
    output logic [3:0][19:0]        lane_phasor,
    output logic [19:0]             freq,
    output logic [31:0]             amp
);

    import nbis_pkg::quarter_sine;

    // oscillator state for the word looked up three cycles ahead
    logic [19:0] phase;
    logic [3:0][19:0] lane_phase;

    assign lane_phase[0] = phase;
    assign lane_phase[1] = phase + freq;
    assign lane_phase[2] = phase + {freq[18:0], 1'b0};
    assign lane_phase[3] = phase + freq + {freq[18:0], 1'b0};

    // Look up the quarter-wave table at j and at 255 - j and keep the
    // quadrant. Cosine and sine are these two values with signs and order
    // set by the quadrant, which the products and the error term resolve.
    logic [3:0][19:0] lookup;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lookup[lane][8:0]   = 9'(quarter_sine(lane_phase[lane][17:10]));
            lookup[lane][17:9]  = 9'(quarter_sine(~lane_phase[lane][17:10]));
            lookup[lane][19:18] = lane_phase[lane][19:18];
        end
    end

    // phasor pipeline, word m in stage_phasor at cycle m-2 and in error_phasor at cycle m+1
    logic [3:0][19:0] stage_phasor;
    logic [3:0][19:0] delay1_phasor;
    logic [3:0][19:0] delay2_phasor;
    logic [3:0][19:0] error_phasor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_phasor  <= '0;
            delay1_phasor <= '0;
            delay2_phasor <= '0;
            error_phasor  <= '0;
        end else begin
            stage_phasor  <= lookup;
            delay1_phasor <= stage_phasor;
            delay2_phasor <= delay1_phasor;
            error_phasor  <= delay2_phasor;
        end
    end

    assign lane_phasor = error_phasor;

    // lane 0 phasor in two's complement for the residue
    logic [8:0] lane0_cos_magnitude;
    logic [8:0] lane0_sin_magnitude;

    assign lane0_cos_magnitude = delay2_phasor[0][18] ? delay2_phasor[0][8:0] : delay2_phasor[0][17:9];
    assign lane0_sin_magnitude = delay2_phasor[0][18] ? delay2_phasor[0][17:9] : delay2_phasor[0][8:0];
    assign lane0_cos = (delay2_phasor[0][19] ^ delay2_phasor[0][18]) ? -$signed({1'b0, lane0_cos_magnitude})
                                                                      : $signed({1'b0, lane0_cos_magnitude});
    assign lane0_sin = delay2_phasor[0][19] ? -$signed({1'b0, lane0_sin_magnitude})
                                            : $signed({1'b0, lane0_sin_magnitude});

    // amplitude and activity seen by the products
    logic        active_cancel;
    logic [31:0] amp_cancel;
    logic [31:0] amp_prev;
    logic [31:0] next_amp;
    logic        next_active_cancel;
    logic [31:0] next_amp_cancel;

    assign amp_cancel = active_cancel ? amp : 32'd0;
    assign next_amp_cancel = next_active_cancel ? next_amp : 32'd0;

    // Register the negated imaginary part and the sum and difference of the
    // parts together with the amplitude, so that the lanes need no adder.
    logic [16:0] minus_im;
    logic [16:0] sum;
    logic [16:0] difference;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minus_im   <= '0;
            sum        <= '0;
            difference <= '0;
        end else begin
            minus_im   <= -17'($signed(next_amp_cancel[31:16]));
            sum        <= 17'($signed(next_amp_cancel[15:0])) + 17'($signed(next_amp_cancel[31:16]));
            difference <= 17'($signed(next_amp_cancel[15:0])) - 17'($signed(next_amp_cancel[31:16]));
        end
    end

    // products of the four lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        lane_product u_product (
            .clk          (clk),
            .rst_n        (rst_n),
            .value_direct (stage_phasor[lane][8:0]),
            .value_mirror (stage_phasor[lane][17:9]),
            .quadrant     (stage_phasor[lane][19:18]),
            .plus_re      (17'($signed(amp_cancel[15:0]))),
            .plus_im      (17'($signed(amp_cancel[31:16]))),
            .minus_im     (minus_im),
            .sum          (sum),
            .difference   (difference),
            .cancel_re    (cancel_re[lane]),
            .cancel_im    (cancel_im[lane])
        );
    end

    // error term of one word
    logic signed [13:0] term_re;
    logic signed [13:0] term_im;

    always_comb begin
        term_re = '0;
        term_im = '0;
        for (int lane = 0; lane < 4; lane++) begin
            logic [1:0]         quadrant;
            logic signed [13:0] direct;
            logic signed [13:0] mirror;
            logic               flip_cos_re;
            logic               flip_sin_re;
            logic               flip_cos_im;
            logic               flip_sin_im;
            logic               flip_direct_re;
            logic               flip_mirror_re;
            logic               flip_direct_im;
            logic               flip_mirror_im;
            quadrant = error_phasor[lane][19:18];
            direct = 14'(error_phasor[lane][8:0]);
            mirror = 14'(error_phasor[lane][17:9]);

            // sign of each magnitude in the two parts
            flip_cos_re = error_sign[2 * lane] ^ quadrant[1] ^ quadrant[0];
            flip_sin_re = error_sign[2 * lane + 1] ^ quadrant[1];
            flip_cos_im = error_sign[2 * lane + 1] ^ quadrant[1] ^ quadrant[0];
            flip_sin_im = !(error_sign[2 * lane] ^ quadrant[1]);

            // cosine is the mirror value in even quadrants
            flip_direct_re = quadrant[0] ? flip_cos_re : flip_sin_re;
            flip_mirror_re = quadrant[0] ? flip_sin_re : flip_cos_re;
            flip_direct_im = quadrant[0] ? flip_cos_im : flip_sin_im;
            flip_mirror_im = quadrant[0] ? flip_sin_im : flip_cos_im;

            term_re = term_re + (flip_direct_re ? -direct : direct) + (flip_mirror_re ? -mirror : mirror);
            term_im = term_im + (flip_direct_im ? -direct : direct) + (flip_mirror_im ? -mirror : mirror);
        end
    end

    // error sum over the symbol
    logic [2:0]         error_mask;
    logic               error_take;
    logic signed [23:0] error_re;
    logic signed [23:0] error_im;
    logic signed [24:0] error_sum_re;
    logic signed [24:0] error_sum_im;

    assign error_take = error_valid && active_cancel && (error_mask == 3'd0);
    assign error_sum_re = (error_sym ? 25'sd0 : 25'(error_re)) + (error_take ? 25'(term_re) : 25'sd0);
    assign error_sum_im = (error_sym ? 25'sd0 : 25'(error_im)) + (error_take ? 25'(term_im) : 25'sd0);

    // new amplitude from the error sum
    logic [4:0]         mu_symbol;
    logic signed [15:0] step_re;
    logic signed [15:0] step_im;
    logic [15:0]        updated_re;
    logic [15:0]        updated_im;

    assign step_re = 16'($signed(amp[15:0]));
    assign step_im = 16'($signed(amp[31:16]));
    assign updated_re = adapt_step(step_re, error_re, mu_symbol);
    assign updated_im = adapt_step(step_im, error_im, mu_symbol);

    // Round by shifting twice the error and halving the sum with one added,
    // so that no rounding bit has to be picked out of the error.
    function automatic logic [15:0] adapt_step(input logic signed [15:0] value,
                                               input logic signed [23:0] error,
                                               input logic [4:0] shift);
        logic signed [24:0] shifted;
        logic signed [25:0] doubled;
        logic signed [24:0] total;
        shifted = $signed({error, 1'b0}) >>> shift;
        doubled = 26'($signed({value, 1'b0})) + 26'(shifted) + 26'sd1;
        total = 25'(doubled >>> 1);
        if (total > 25'sd32767) begin
            adapt_step = 16'h7fff;
        end else if (total < -25'sd32768) begin
            adapt_step = 16'h8000;
        end else begin
            adapt_step = total[15:0];
        end
    endfunction

    // phase turn between the last two updates, one bit of amp_prev per cycle
    logic               turn_run;
    logic               turn_ready;
    logic [3:0]         turn_bit;
    logic signed [33:0] turn;
    logic signed [33:0] turn_next;

    logic [15:0] prev_re;
    logic [15:0] prev_im;

    assign prev_re = amp_prev[15:0];
    assign prev_im = amp_prev[31:16];

    always_comb begin
        logic signed [33:0] part_re;
        logic signed [33:0] part_im;
        part_re = prev_re[turn_bit] ? 34'($signed(amp[31:16])) : 34'sd0;
        part_im = prev_im[turn_bit] ? 34'($signed(amp[15:0])) : 34'sd0;
        if (turn_bit == 4'd15) begin
            turn_next = {turn[32:0], 1'b0} - part_re + part_im;
        end else begin
            turn_next = {turn[32:0], 1'b0} + part_re - part_im;
        end
    end

    // symbol word decisions
    logic [1:0] history;
    logic       fresh;
    logic       update_now;
    logic       loop_now;
    logic       go_zero;
    logic       go_write;
    logic       go_update;

    assign update_now = symbol && active && !restart && !release_notch && !amp_apply && !fresh && adapt;
    assign loop_now = update_now && loop_en && !fixed && !cir_busy && (history == 2'd2)
                      && turn_ready && (turn != 34'sd0);

    // amplitude for the next cycle
    always_comb begin
        next_amp = amp;
        next_active_cancel = active_cancel;
        if (go_zero) begin
            next_amp = '0;
            next_active_cancel = active;
        end else if (go_write) begin
            next_amp = amp_value;
        end else if (go_update) begin
            next_amp = {updated_im, updated_re};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= '0;
            freq          <= '0;
            amp           <= '0;
            amp_prev      <= '0;
            active_cancel <= 1'b0;
            history       <= '0;
            fresh         <= 1'b0;
            go_zero       <= 1'b0;
            go_write      <= 1'b0;
            go_update     <= 1'b0;
            mu_symbol     <= '0;
            error_mask    <= '0;
            error_re      <= '0;
            error_im      <= '0;
            turn_run      <= 1'b0;
            turn_ready    <= 1'b0;
            turn_bit      <= '0;
            turn          <= '0;
        end else begin
            // advance the oscillator, restart it four words after a load
            if (restart) begin
                phase <= '0;
                freq  <= new_freq;
            end else begin
                phase <= phase + {freq[17:0], 2'b00};
                if (loop_now) begin
                    if (turn > 34'sd0) begin
                        freq <= freq + (20'd1 << loop_step);
                    end else begin
                        freq <= freq - (20'd1 << loop_step);
                    end
                end
            end

            // register what the symbol word decided
            go_zero   <= restart || release_notch;
            go_write  <= symbol && amp_apply && !restart && !release_notch;
            go_update <= update_now;
            if (symbol) begin
                mu_symbol <= mu;
            end

            // keep the history of adaptive updates
            if (symbol) begin
                if (restart || release_notch || !update_now || cir_busy) begin
                    history <= 2'd0;
                end else if (history != 2'd2) begin
                    history <= history + 2'd1;
                end
            end

            // skip the first update after a restart
            if (restart) begin
                fresh <= 1'b1;
            end else if (symbol) begin
                fresh <= 1'b0;
            end

            // apply the amplitude two cycles before the word it first cancels
            amp           <= next_amp;
            active_cancel <= next_active_cancel;
            if (go_update && !go_zero && !go_write) begin
                amp_prev <= amp;
            end

            // drop the error terms of the four words in flight at a load
            if (restart || release_notch) begin
                error_mask <= 3'd4;
            end else if (error_mask != 3'd0) begin
                error_mask <= error_mask - 3'd1;
            end

            // accumulate the error with saturation
            error_re <= saturate_24(error_sum_re);
            error_im <= saturate_24(error_sum_im);

            // start the turn after each update
            if (go_update) begin
                turn_run   <= 1'b1;
                turn_ready <= 1'b0;
                turn_bit   <= 4'd15;
                turn       <= '0;
            end else if (go_zero || go_write) begin
                turn_run   <= 1'b0;
                turn_ready <= 1'b0;
            end else if (turn_run) begin
                turn     <= turn_next;
                turn_bit <= turn_bit - 4'd1;
                if (turn_bit == 4'd0) begin
                    turn_run   <= 1'b0;
                    turn_ready <= 1'b1;
                end
            end
        end
    end

    function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
        if (value > 25'sd8388607) begin
            saturate_24 = 24'sh7fffff;
        end else if (value < -25'sd8388608) begin
            saturate_24 = 24'sh800000;
        end else begin
            saturate_24 = value[23:0];
        end
    endfunction

endmodule
