// Canceller product of one lane

module lane_product (
    input  logic              clk,
    input  logic              rst_n,

    // phasor as the table values at j and 255 - j and the quadrant
    input  logic [8:0]        value_direct,
    input  logic [8:0]        value_mirror,
    input  logic [1:0]        quadrant,

    // amplitude multiples of the notch
    input  logic [16:0]       plus_re,
    input  logic [16:0]       plus_im,
    input  logic [16:0]       minus_im,
    input  logic [16:0]       sum,
    input  logic [16:0]       difference,

    // rounded product, two cycles after the phasor
    output logic signed [9:0] cancel_re,
    output logic signed [9:0] cancel_im
);

    // Multiply the amplitude by mirror + i direct, the phasor turned back to
    // the first quadrant, with one row per bit of the two table values. The
    // sign bit of every row is inverted so that the rows add as unsigned words.
    logic [8:0][16:0] row_re;
    logic [8:0][16:0] row_im;

    always_comb begin
        for (int b = 0; b < 9; b++) begin
            logic [16:0] value_re;
            logic [16:0] value_im;
            case ({value_direct[b], value_mirror[b]})
                2'b00: begin
                    value_re = '0;
                    value_im = '0;
                end
                2'b10: begin
                    value_re = minus_im;
                    value_im = plus_re;
                end
                2'b01: begin
                    value_re = plus_re;
                    value_im = plus_im;
                end
                default: begin
                    value_re = difference;
                    value_im = sum;
                end
            endcase
            row_re[b] = {~value_re[16], value_re[15:0]};
            row_im[b] = {~value_im[16], value_im[15:0]};
        end
    end

    // add the rows, the rounding half and the sign constant
    logic [25:0] total_re;
    logic [25:0] total_im;

    always_comb begin
        total_re = 26'h2018000;
        total_im = 26'h2018000;
        for (int b = 0; b < 9; b++) begin
            total_re = total_re + (26'(row_re[b]) << b);
            total_im = total_im + (26'(row_im[b]) << b);
        end
    end

    // first stage: rounded parts and exact halves
    logic [9:0] rounded_re;
    logic [9:0] rounded_im;
    logic       exact_re;
    logic       exact_im;
    logic [1:0] late_quadrant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_re    <= '0;
            rounded_im    <= '0;
            exact_re      <= 1'b0;
            exact_im      <= 1'b0;
            late_quadrant <= '0;
        end else begin
            rounded_re    <= total_re[25:16];
            rounded_im    <= total_im[25:16];
            exact_re      <= (total_re[15:0] == 16'd0);
            exact_im      <= (total_im[15:0] == 16'd0);
            late_quadrant <= quadrant;
        end
    end

    // Turn the rounded parts by the quadrant. Rounding takes an exact half
    // upwards whatever the sign, so a negated part is one more than the
    // negated rounded value where the sum ended on an exact half.
    logic [9:0] source_re;
    logic [9:0] source_im;
    logic       source_exact_re;
    logic       source_exact_im;

    assign source_re = late_quadrant[0] ? rounded_im : rounded_re;
    assign source_im = late_quadrant[0] ? rounded_re : rounded_im;
    assign source_exact_re = late_quadrant[0] ? exact_im : exact_re;
    assign source_exact_im = late_quadrant[0] ? exact_re : exact_im;

    // second stage: turned parts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_re <= '0;
            cancel_im <= '0;
        end else begin
            cancel_re <= (late_quadrant[1] ^ late_quadrant[0]) ? {9'd0, source_exact_re} - source_re : source_re;
            cancel_im <= late_quadrant[1] ? {9'd0, source_exact_im} - source_im : source_im;
        end
    end

endmodule
