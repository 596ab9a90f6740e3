// CIR tap link skid buffer

module tap_link (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic        in_last,
    output logic        in_ready,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic        out_last,
    input  logic        out_ready
);

    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;
    logic        take;
    logic        out_free;

    // accept only into an empty skid entry, so the upstream ready is a flop
    assign in_ready = ~skid_valid;
    assign take     = in_valid & ~skid_valid;
    assign out_free = ~out_valid | out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_data   <= '0;
            out_last   <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            if (skid_valid) begin
                out_valid  <= 1'b1;
                out_data   <= skid_data;
                out_last   <= skid_last;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= take;
                out_last  <= take & in_last;
                if (take) begin
                    out_data <= in_data;
                end
            end
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // park a beat that arrives while the output stalls
    always_ff @(posedge clk) begin
        if (!out_free && take) begin
            skid_data <= in_data;
            skid_last <= in_last;
        end
    end

endmodule
