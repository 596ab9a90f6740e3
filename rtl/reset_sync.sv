// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic first;
    logic last;

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first <= 1'b0;
            last  <= 1'b0;
        end else begin
            first <= 1'b1;
            last  <= first;
        end
    end

    // hand the reset pin straight to the flops in test mode
    assign rst_out_n = scan_mode ? rst_in_n : last;

endmodule
