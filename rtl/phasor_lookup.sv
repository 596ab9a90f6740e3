// Oscillator phasor lookup

module phasor_lookup (
    input  logic [9:0]        index,
    output logic signed [9:0] cos_value,
    output logic signed [9:0] sin_value
);

    import nbis_pkg::quarter_sine;

    logic [9:0] cos_index;

    // take cosine as sine a quarter turn on
    assign cos_index = index + 10'd256;

    assign sin_value = quadrant_sine(index);
    assign cos_value = quadrant_sine(cos_index);

    function automatic logic signed [9:0] quadrant_sine(input logic [9:0] phase);
        logic signed [9:0] magnitude;
        if (phase[8]) begin
            magnitude = quarter_sine(~phase[7:0]);
        end else begin
            magnitude = quarter_sine(phase[7:0]);
        end
        if (phase[9]) begin
            quadrant_sine = -magnitude;
        end else begin
            quadrant_sine = magnitude;
        end
    endfunction

endmodule
