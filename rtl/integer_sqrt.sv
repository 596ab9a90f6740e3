// Serial integer square root

module integer_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [24:0] radicand,
    output logic        done,
    output logic [12:0] root
);

    logic        running;
    logic [3:0]  count;
    logic [25:0] digits;
    logic [13:0] remainder;
    logic [15:0] widened;
    logic [15:0] trial;
    logic        fits;

    // take two radicand bits per cycle, most significant first
    assign widened = {remainder, digits[25:24]};
    assign trial   = {1'b0, root, 2'b01};
    assign fits    = (widened >= trial);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= '0;
            done    <= 1'b0;
        end else begin
            done <= running & (count == 4'd12);
            if (start) begin
                running <= 1'b1;
                count   <= '0;
            end else if (running) begin
                running <= (count != 4'd12);
                count   <= count + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            digits    <= {1'b0, radicand};
            remainder <= '0;
            root      <= '0;
        end else if (running) begin
            digits <= digits << 2;
            if (fits) begin
                remainder <= 14'(widened - trial);
                root      <= {root[11:0], 1'b1};
            end else begin
                remainder <= 14'(widened);
                root      <= {root[11:0], 1'b0};
            end
        end
    end

endmodule
