// Transform schedule

module fft_schedule (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       launch,
    output logic       lead,
    output logic [1:0] lead_fft,
    output logic       bfly_valid,
    output logic [2:0] bfly_stage,
    output logic [7:0] bfly_index,
    output logic [1:0] bfly_fft,
    output logic       power_valid,
    output logic       power_full,
    output logic [8:0] power_count,
    output logic       power_last
);

    logic        bfly_active;
    logic [10:0] bfly_count;
    logic        bfly_end;
    logic        power_active;
    logic [1:0]  power_fft;
    logic        power_end;

    // butterfly runs of stages 1 to 8, one butterfly per cycle
    assign bfly_valid = bfly_active;
    assign bfly_stage = bfly_count[10:8];
    assign bfly_index = bfly_count[7:0];
    assign bfly_end   = bfly_active & (bfly_count == 11'd2047);

    // stage 9 runs, full rate for the first transform
    assign power_valid = power_active;
    assign power_end   = power_active & (power_full ? (power_count == 9'd255) : (power_count == 9'd511));
    assign power_last  = power_end & (power_fft == 2'd3);

    // start the next transform 256 cycles into stage 9
    assign lead     = launch | (power_active & (power_count == 9'd255) & (power_fft != 2'd3));
    assign lead_fft = launch ? 2'd0 : power_fft + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bfly_active  <= 1'b0;
            bfly_count   <= '0;
            bfly_fft     <= '0;
            power_active <= 1'b0;
            power_full   <= 1'b0;
            power_count  <= '0;
            power_fft    <= '0;
        end else begin
            if (lead) begin
                bfly_active <= 1'b1;
                bfly_count  <= '0;
                bfly_fft    <= lead_fft;
            end else if (bfly_end) begin
                bfly_active <= 1'b0;
            end else if (bfly_active) begin
                bfly_count <= bfly_count + 11'd1;
            end

            if (bfly_end) begin
                power_active <= 1'b1;
                power_full   <= (bfly_fft == 2'd0);
                power_count  <= '0;
                power_fft    <= bfly_fft;
            end else if (power_end) begin
                power_active <= 1'b0;
            end else if (power_active) begin
                power_count <= power_count + 9'd1;
            end
        end
    end

endmodule
