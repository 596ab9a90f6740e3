// West sample input

module sample_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] adc_data,
    input  logic        adc_valid,
    input  logic        adc_sym,
    input  logic        cor_hunt,
    input  logic        cor_acq,
    input  logic        cor_sfd,
    output logic [63:0] in_data,
    output logic        in_valid,
    output logic        in_sym,
    output logic [63:0] raw_data,
    output logic        raw_valid,
    output logic        raw_sym,
    output logic        hunt_evt,
    output logic        acq_evt,
    output logic        sfd_evt
);

    localparam int EVENT_DELAY = 8;

    // receiver state, in the order hunt, acq, sfd
    logic [2:0]                        receiver_now;
    logic [2:0]                        receiver_last;
    logic [EVENT_DELAY-1:0][2:0]       rise;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data       <= '0;
            in_valid      <= 1'b0;
            in_sym        <= 1'b0;
            raw_data      <= '0;
            raw_valid     <= 1'b0;
            raw_sym       <= 1'b0;
            receiver_now  <= '0;
            receiver_last <= '0;
            rise          <= '0;
        end else begin
            // load invalid words as zero
            in_data  <= adc_valid ? adc_data : '0;
            in_valid <= adc_valid;
            in_sym   <= adc_sym;

            // carry the raw word toward the snapshot buffer
            raw_data  <= in_data;
            raw_valid <= in_valid;
            raw_sym   <= in_sym;

            // register the receiver state with its word
            receiver_now  <= {cor_sfd, cor_acq, cor_hunt};
            receiver_last <= receiver_now;

            // detect rises and delay them to eight words after their word
            rise[0] <= receiver_now & ~receiver_last;
            for (int stage = 1; stage < EVENT_DELAY; stage++) begin
                rise[stage] <= rise[stage-1];
            end
        end
    end

    assign hunt_evt = rise[EVENT_DELAY-1][0];
    assign acq_evt  = rise[EVENT_DELAY-1][1];
    assign sfd_evt  = rise[EVENT_DELAY-1][2];

endmodule
