// CIR regenerator

module regenerator #(
    parameter int NOTCHES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     rg_start,
    input  logic                     rg_abandon,
    output logic                     rg_done,
    output logic                     rg_en,
    output logic [6:0]               rg_addr,
    input  logic [127:0]             rg_data,
    input  logic [NOTCHES-1:0][47:0] res_c,
    input  logic [NOTCHES-1:0][19:0] res_freq,
    input  logic [NOTCHES-1:0]       res_active,
    output logic                     evt_overrun,
    output logic [31:0]              cor_tap_data,
    output logic                     cor_tap_valid,
    output logic                     cor_tap_last,
    input  logic                     cor_tap_ready
);

    // the stream opens 4D taps before the end of the window, at a symbol start
    localparam logic [8:0] FIRST_TAP = 9'd492;
    localparam logic [8:0] FINAL_TAP = 9'd491;
    localparam logic [8:0] WRAP_TAP  = 9'd507;

    // read latency plus one, so reads run back to back with the link open
    localparam int         SLOTS     = 5;

    // stream control
    logic       active;
    logic       reading;
    logic       last_popped;
    logic [8:0] tap;
    logic       issue;
    logic       finished;

    // pipeline valids and lanes
    logic       phasor_valid;
    logic       product_valid;
    logic       beat_valid;
    logic [1:0] read_lane;
    logic [1:0] phasor_lane;
    logic [1:0] product_lane;

    // residue path per notch
    logic signed [23:0] coef_re      [NOTCHES];
    logic signed [23:0] coef_im      [NOTCHES];
    logic signed [24:0] coef_sum     [NOTCHES];
    logic [19:0]        freq         [NOTCHES];
    logic [19:0]        phase        [NOTCHES];
    logic signed [9:0]  cos_table    [NOTCHES];
    logic signed [9:0]  sin_table    [NOTCHES];
    logic signed [9:0]  cos_value    [NOTCHES];
    logic signed [10:0] sin_less_cos [NOTCHES];
    logic signed [10:0] sin_plus_cos [NOTCHES];
    logic signed [33:0] sum_cos      [NOTCHES];
    logic signed [33:0] re_diff      [NOTCHES];
    logic signed [33:0] im_sum       [NOTCHES];
    logic signed [17:0] residue_re   [NOTCHES];
    logic signed [17:0] residue_im   [NOTCHES];

    // tap and beat
    logic [31:0]        cir;
    logic signed [19:0] total_re;
    logic signed [19:0] total_im;
    logic signed [20:0] beat_re;
    logic signed [20:0] beat_im;

    // beat buffer in front of the link
    logic [31:0]      slot [SLOTS];
    logic [SLOTS-1:0] write_slot;
    logic [SLOTS-1:0] read_slot;
    logic [31:0]      head;
    logic [2:0]  buffered;
    logic        in_flight;
    logic [2:0]  outstanding;
    logic        head_last;
    logic        link_ready;
    logic        pop;

    // count the beats read and not yet handed to the link
    assign in_flight   = rg_en | phasor_valid | product_valid | beat_valid;
    assign outstanding = buffered + 3'(rg_en) + 3'(phasor_valid) + 3'(product_valid) + 3'(beat_valid);

    // Reads run back to back while the stream is open unless the buffer is full,
    // so a buffered beat always has a successor read behind it and the newest beat
    // is still here when the stream closes. It leaves last when nothing follows it.
    assign head_last = (buffered == 3'd1) & ~in_flight & ~reading;
    assign pop       = (buffered != '0) & link_ready;

    newest_beat_held: assert property (@(posedge clk) !(reading && !in_flight && buffered == 3'd1));

    assign issue = reading & ~rg_abandon & ((outstanding != 3'(SLOTS)) | pop);

    // end on the taken last beat, or at once when nothing was read
    assign finished = active & ((cor_tap_valid & cor_tap_ready & cor_tap_last)
                                | (~reading & ~in_flight & (buffered == '0) & ~last_popped));

    // run the stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            reading     <= 1'b0;
            last_popped <= 1'b0;
            tap         <= '0;
            rg_en       <= 1'b0;
            rg_addr     <= '0;
            read_lane   <= '0;
            rg_done     <= 1'b0;
            evt_overrun <= 1'b0;
        end else begin
            rg_en <= issue;
            if (rg_start) begin
                active      <= 1'b1;
                reading     <= 1'b1;
                last_popped <= 1'b0;
                tap         <= FIRST_TAP;
            end else if (rg_abandon) begin
                reading <= 1'b0;
            end else if (issue) begin
                rg_addr   <= tap[8:2];
                read_lane <= tap[1:0];
                tap       <= (tap == WRAP_TAP) ? '0 : tap + 1'b1;
                if (tap == FINAL_TAP) begin
                    reading <= 1'b0;
                end
            end

            // flag a stream cut short
            evt_overrun <= rg_abandon & reading;

            if (pop && head_last) begin
                last_popped <= 1'b1;
            end

            rg_done <= finished;
            if (finished) begin
                active <= 1'b0;
            end
        end
    end

    // latch the residue for the stream and step the phase with each read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < NOTCHES; k++) begin
                coef_re[k]  <= '0;
                coef_im[k]  <= '0;
                coef_sum[k] <= '0;
                freq[k]     <= '0;
                phase[k]   <= '0;
            end
        end else begin
            for (int k = 0; k < NOTCHES; k++) begin
                if (rg_start) begin
                    coef_re[k]  <= res_active[k] ? res_c[k][23:0] : '0;
                    coef_im[k]  <= res_active[k] ? res_c[k][47:24] : '0;
                    coef_sum[k] <= res_active[k] ? 25'(signed'(res_c[k][23:0])) + 25'(signed'(res_c[k][47:24])) : '0;
                    freq[k]     <= res_freq[k];
                    // start at 491 F, one step before the first tap
                    phase[k]   <= (res_freq[k] << 9) - (res_freq[k] << 4) - (res_freq[k] << 2) - res_freq[k];
                end else if (issue) begin
                    phase[k] <= (tap == '0) ? '0 : phase[k] + freq[k];
                end
            end
        end
    end

    for (genvar k = 0; k < NOTCHES; k++) begin : g_notch
        phasor_lookup u_phasor (
            .index     (phase[k][19:10]),
            .cos_value (cos_table[k]),
            .sin_value (sin_table[k])
        );
    end

    // follow each read through the residue pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phasor_valid  <= 1'b0;
            product_valid <= 1'b0;
            beat_valid    <= 1'b0;
            phasor_lane   <= '0;
            product_lane  <= '0;
        end else begin
            phasor_valid  <= rg_en;
            product_valid <= phasor_valid;
            beat_valid    <= product_valid;
            phasor_lane   <= read_lane;
            product_lane  <= phasor_lane;
        end
    end

    // Form the complex product from three real ones, with (C.re + C.im) cos as the
    // shared term. Every partial result fits 34 bits, so wrapping sums are exact.
    always_ff @(posedge clk) begin
        for (int k = 0; k < NOTCHES; k++) begin
            cos_value[k]    <= cos_table[k];
            sin_less_cos[k] <= 11'(sin_table[k]) - 11'(cos_table[k]);
            sin_plus_cos[k] <= 11'(sin_table[k]) + 11'(cos_table[k]);
            sum_cos[k]      <= 34'(coef_sum[k]) * 34'(cos_value[k]);
            re_diff[k]      <= 34'(coef_re[k]) * 34'(sin_less_cos[k]);
            im_sum[k]       <= 34'(coef_im[k]) * 34'(sin_plus_cos[k]);
            residue_re[k]   <= round16(sum_cos[k] - im_sum[k]);
            residue_im[k]   <= round16(sum_cos[k] + re_diff[k]);
        end
        cir <= rg_data[32*product_lane +: 32];
    end

    // subtract the residue of every notch from the tap
    always_comb begin
        total_re = '0;
        total_im = '0;
        for (int k = 0; k < NOTCHES; k++) begin
            total_re = total_re + 20'(residue_re[k]);
            total_im = total_im + 20'(residue_im[k]);
        end
        beat_re = 21'(signed'(cir[15:0])) - 21'(total_re);
        beat_im = 21'(signed'(cir[31:16])) - 21'(total_im);
    end

    // queue beats in read order, with one-hot slot pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= SLOTS'(1);
            read_slot  <= SLOTS'(1);
            buffered   <= '0;
        end else begin
            if (beat_valid) begin
                write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
            end
            buffered <= buffered + 3'(beat_valid) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SLOTS; i++) begin
            if (beat_valid && write_slot[i]) begin
                slot[i] <= {saturate(beat_im), saturate(beat_re)};
            end
        end
    end

    always_comb begin
        head = '0;
        for (int i = 0; i < SLOTS; i++) begin
            head = head | (slot[i] & {32{read_slot[i]}});
        end
    end

    tap_link u_link (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (buffered != '0),
        .in_data   (head),
        .in_last   (head_last),
        .in_ready  (link_ready),
        .out_valid (cor_tap_valid),
        .out_data  (cor_tap_data),
        .out_last  (cor_tap_last),
        .out_ready (cor_tap_ready)
    );

    function automatic logic signed [17:0] round16(input logic signed [33:0] value);
        round16 = 18'((value + 34'sd32768) >>> 16);
    endfunction

    function automatic logic [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -21'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

endmodule
