// Serial fraction divider

module fraction_divide (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [12:0] numerator,
    input  logic [13:0] denominator,
    output logic        done,
    output logic [6:0]  quotient
);

    logic        running;
    logic [2:0]  count;
    logic [13:0] divisor;
    logic [13:0] remainder;
    logic [14:0] doubled;
    logic        fits;

    // numerator < denominator, so each step leaves a remainder below the divisor
    assign doubled = {remainder, 1'b0};
    assign fits    = (doubled >= {1'b0, divisor});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= '0;
            done    <= 1'b0;
        end else begin
            done <= running & (count == 3'd6);
            if (start) begin
                running <= 1'b1;
                count   <= '0;
            end else if (running) begin
                running <= (count != 3'd6);
                count   <= count + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            divisor   <= denominator;
            remainder <= {1'b0, numerator};
            quotient  <= '0;
        end else if (running) begin
            if (fits) begin
                remainder <= 14'(doubled - {1'b0, divisor});
                quotient  <= {quotient[5:0], 1'b1};
            end else begin
                remainder <= 14'(doubled);
                quotient  <= {quotient[5:0], 1'b0};
            end
        end
    end

endmodule
