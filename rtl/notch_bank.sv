// Notch bank

module notch_bank #(
    parameter int NOTCHES = 2
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // input word, word m in cycle m
    input  logic [63:0]               in_data,
    input  logic                      in_valid,
    input  logic                      in_sym,

    // configuration
    input  logic                      configured,
    input  logic [NOTCHES-1:0]        cfg_enable,
    input  logic [NOTCHES-1:0]        cfg_fixed,
    input  logic [NOTCHES-1:0]        cfg_adapt,
    input  logic [NOTCHES-1:0][4:0]   cfg_mu,
    input  logic                      cfg_loop_en,
    input  logic [4:0]                cfg_loop_step,
    input  logic                      cfg_auto_pick,
    input  logic [NOTCHES-1:0]        freq_wr,
    input  logic [NOTCHES-1:0][19:0]  freq_val,
    input  logic [NOTCHES-1:0]        amp_wr,
    input  logic [NOTCHES-1:0][31:0]  amp_val,

    // accumulator state and spectrum picks
    input  logic                      cir_busy,
    input  logic                      spec_done,
    input  logic [NOTCHES-1:0]        pk_valid,
    input  logic [NOTCHES-1:0][8:0]   pk_bin,
    input  logic [NOTCHES-1:0][19:0]  pk_freq,
    input  logic                      res_first,
    input  logic                      res_add,
    input  logic                      res_word,
    input  logic                      res_last,

    // notched word, word m in cycle m+1
    output logic [63:0]               nb_data,
    output logic                      nb_valid,
    output logic                      nb_sym,

    // status and residue
    output logic [NOTCHES-1:0][19:0]  st_freq,
    output logic [NOTCHES-1:0][31:0]  st_amp,
    output logic [NOTCHES-1:0]        st_active,
    output logic [NOTCHES-1:0]        st_fixed_active,
    output logic [NOTCHES-1:0][47:0]  res_c,
    output logic [NOTCHES-1:0][19:0]  res_freq,
    output logic [NOTCHES-1:0]        res_active
);

    // notch state held at the symbol words
    logic [NOTCHES-1:0]       enabled;
    logic [NOTCHES-1:0]       fixed;
    logic [NOTCHES-1:0]       holding;
    logic [NOTCHES-1:0]       active;
    logic [NOTCHES-1:0][19:0] freq;

    assign active = enabled & holding;

    // requests waiting for a symbol word
    logic                     pick_pending;
    logic [NOTCHES-1:0]       freq_pending;
    logic [NOTCHES-1:0][19:0] freq_held;
    logic [NOTCHES-1:0]       amp_pending;
    logic [NOTCHES-1:0][31:0] amp_held;

    // symbol words at which loads may act
    logic symbol;
    logic load_now;

    assign symbol = in_sym && configured;
    assign load_now = symbol && !cir_busy;

    // resolve loads and picks against the state before the symbol word
    logic [NOTCHES-1:0]       next_enabled;
    logic [NOTCHES-1:0]       next_fixed;
    logic [NOTCHES-1:0]       next_holding;
    logic [NOTCHES-1:0][19:0] next_freq;
    logic [NOTCHES-1:0]       restart;
    logic [NOTCHES-1:0]       release_notch;

    always_comb begin
        logic [NOTCHES-1:0] automatic_notch;
        logic [NOTCHES-1:0] keeps;
        logic [NOTCHES-1:0] taken;
        logic               take_picks;
        take_picks = (pick_pending || spec_done) && cfg_auto_pick;
        next_enabled = cfg_enable;
        next_fixed = cfg_fixed;
        next_holding = holding;
        next_freq = freq;
        taken = '0;
        keeps = '0;

        // apply frequency writes
        for (int k = 0; k < NOTCHES; k++) begin
            if (freq_wr[k]) begin
                next_holding[k] = 1'b1;
                next_freq[k] = freq_val[k];
            end else if (freq_pending[k]) begin
                next_holding[k] = 1'b1;
                next_freq[k] = freq_held[k];
            end
        end
        automatic_notch = next_enabled & ~next_fixed;

        // keep active automatic notches that a pick confirms
        for (int k = 0; k < NOTCHES; k++) begin
            if (take_picks && automatic_notch[k] && next_holding[k]) begin
                for (int c = 0; c < NOTCHES; c++) begin
                    if (!keeps[k] && !taken[c] && pk_valid[c] && near_bin(bin_of(next_freq[k][19:10]), pk_bin[c])) begin
                        keeps[k] = 1'b1;
                        taken[c] = 1'b1;
                    end
                end
                if (!keeps[k]) begin
                    next_holding[k] = 1'b0;
                end
            end
        end

        // give the other picks to free automatic notches
        for (int c = 0; c < NOTCHES; c++) begin
            if (take_picks && pk_valid[c] && !taken[c]) begin
                for (int k = 0; k < NOTCHES; k++) begin
                    if (!taken[c] && automatic_notch[k] && !next_holding[k]) begin
                        next_holding[k] = 1'b1;
                        next_freq[k] = pk_freq[c];
                        taken[c] = 1'b1;
                    end
                end
            end
        end

        // restart on a new frequency or activation, release on deactivation
        for (int k = 0; k < NOTCHES; k++) begin
            logic next_active;
            next_active = next_enabled[k] && next_holding[k];
            restart[k] = load_now && next_active && (!active[k] || (next_freq[k] != freq[k]));
            release_notch[k] = load_now && active[k] && !next_active;
        end
    end

    function automatic logic [8:0] bin_of(input logic [19:10] frequency);
        bin_of = frequency[19:11] + {8'd0, frequency[10]};
    endfunction

    function automatic logic near_bin(input logic [8:0] first, input logic [8:0] second);
        logic [8:0] distance;
        distance = first - second;
        near_bin = (distance == 9'd0) || (distance == 9'd1) || (distance == 9'h1ff);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled      <= '0;
            fixed        <= '0;
            holding      <= '0;
            pick_pending <= 1'b0;
            freq_pending <= '0;
            freq_held    <= '0;
            amp_pending  <= '0;
            amp_held     <= '0;
        end else begin
            // act on loads, or keep them waiting
            if (load_now) begin
                enabled      <= next_enabled;
                fixed        <= next_fixed;
                holding      <= next_holding;
                pick_pending <= 1'b0;
                freq_pending <= '0;
            end else begin
                if (spec_done) begin
                    pick_pending <= 1'b1;
                end
                freq_pending <= freq_pending | freq_wr;
            end
            for (int k = 0; k < NOTCHES; k++) begin
                if (freq_wr[k]) begin
                    freq_held[k] <= freq_val[k];
                end
            end

            // take amplitude writes at the next symbol word
            if (symbol) begin
                amp_pending <= '0;
            end else begin
                amp_pending <= amp_pending | amp_wr;
            end
            for (int k = 0; k < NOTCHES; k++) begin
                if (amp_wr[k]) begin
                    amp_held[k] <= amp_val[k];
                end
            end
        end
    end

    // residual signs of the word in the input register
    logic [7:0] error_sign;
    logic       error_valid;
    logic       error_sym;

    // notches
    logic [NOTCHES-1:0][3:0][9:0]  cancel_re;
    logic [NOTCHES-1:0][3:0][9:0]  cancel_im;
    logic [NOTCHES-1:0][9:0]       lane0_cos;
    logic [NOTCHES-1:0][9:0]       lane0_sin;
    logic [NOTCHES-1:0][3:0][19:0] lane_phasor;

    for (genvar k = 0; k < NOTCHES; k++) begin : g_notch
        notch_channel u_channel (
            .clk           (clk),
            .rst_n         (rst_n),
            .symbol        (symbol),
            .cir_busy      (cir_busy),
            .active        (active[k]),
            .restart       (restart[k]),
            .release_notch (release_notch[k]),
            .new_freq      (next_freq[k]),
            .amp_apply     (amp_wr[k] || amp_pending[k]),
            .amp_value     (amp_held[k]),
            .adapt         (cfg_adapt[k]),
            .mu            (cfg_mu[k]),
            .fixed         (fixed[k]),
            .loop_en       (cfg_loop_en),
            .loop_step     (cfg_loop_step),
            .error_sym     (error_sym),
            .error_valid   (error_valid),
            .error_sign    (error_sign),
            .cancel_re     (cancel_re[k]),
            .cancel_im     (cancel_im[k]),
            .lane0_cos     (lane0_cos[k]),
            .lane0_sin     (lane0_sin[k]),
            .lane_phasor   (lane_phasor[k]),
            .freq          (freq[k]),
            .amp           (st_amp[k])
        );

        notch_residue u_residue (
            .clk         (clk),
            .rst_n       (rst_n),
            .res_first   (res_first),
            .res_add     (res_add),
            .lane0_cos   (lane0_cos[k]),
            .lane0_sin   (lane0_sin[k]),
            .res_word    (res_word),
            .res_last    (res_last),
            .notched     (nb_data),
            .lane_phasor (lane_phasor[k]),
            .res_c       (res_c[k])
        );
    end

    // cancel every lane
    logic [63:0] notched;
    logic [7:0]  residual_sign;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic signed [12:0] residual_re;
            logic signed [12:0] residual_im;
            residual_re = 13'($signed(in_data[16 * lane +: 8]));
            residual_im = 13'($signed(in_data[16 * lane + 8 +: 8]));
            for (int k = 0; k < NOTCHES; k++) begin
                residual_re = residual_re - 13'($signed(cancel_re[k][lane]));
                residual_im = residual_im - 13'($signed(cancel_im[k][lane]));
            end
            notched[16 * lane +: 8] = saturate_8(residual_re);
            notched[16 * lane + 8 +: 8] = saturate_8(residual_im);
            residual_sign[2 * lane] = residual_re[12];
            residual_sign[2 * lane + 1] = residual_im[12];
        end
    end

    function automatic logic [7:0] saturate_8(input logic signed [12:0] value);
        if (value > 13'sd127) begin
            saturate_8 = 8'h7f;
        end else if (value < -13'sd128) begin
            saturate_8 = 8'h80;
        end else begin
            saturate_8 = value[7:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nb_data     <= '0;
            nb_valid    <= 1'b0;
            nb_sym      <= 1'b0;
            error_sign  <= '0;
            error_valid <= 1'b0;
            error_sym   <= 1'b0;
        end else begin
            nb_data     <= in_valid ? notched : 64'd0;
            nb_valid    <= in_valid;
            nb_sym      <= in_sym;
            error_sign  <= residual_sign;
            error_valid <= in_valid;
            error_sym   <= in_sym;
        end
    end

    // status
    assign st_freq = freq;
    assign st_active = active;
    assign st_fixed_active = enabled & fixed & active;
    assign res_freq = freq;
    assign res_active = active;

endmodule
