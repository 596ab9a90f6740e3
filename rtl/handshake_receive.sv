// Handshake receiver

module handshake_receive (
    input  logic clk,
    input  logic rst_n,
    input  logic settled,
    input  logic req,
    output logic land,
    output logic ack
);

    logic req_sync;

    sync_bit u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // capture the held data as the acknowledge rises
    assign land = settled & req_sync & ~ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (land) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

endmodule
