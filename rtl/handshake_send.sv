// Handshake sender with held data

module handshake_send #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             settled,
    input  logic             send,
    input  logic [WIDTH-1:0] data,
    input  logic             ack,
    output logic             taken,
    output logic             done,
    output logic             req,
    output logic [WIDTH-1:0] held
);

    logic ack_sync;

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // start only from the idle phase, request and acknowledge both low
    assign taken = send & settled & ~req & ~ack_sync;
    assign done  = req & ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (taken) begin
            req <= 1'b1;
        end else if (done) begin
            req <= 1'b0;
        end
    end

    // Held data has no reset and loads only in the idle phase, so a reset
    // on this side never changes a word that the receiver is capturing.
    always_ff @(posedge clk) begin
        if (taken) begin
            held <= data;
        end
    end

endmodule
