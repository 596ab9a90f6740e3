// Stage 9 and power spectrum accumulation

module power_accumulate (
    input  logic             clk,
    input  logic             rst_n,

    // issue
    input  logic             issue_valid,
    input  logic             issue_full,
    input  logic [8:0]       issue_count,
    input  logic             issue_last,

    // bank reads on port A
    output logic             read_en,
    output logic [7:0]       read_addr,
    input  logic [1:0][31:0] read_data,

    // upper bin squared in the butterfly multipliers
    output logic             square_enable,
    output logic [11:0]      square_re,
    output logic [11:0]      square_im,
    input  logic [22:0]      square_sum,

    // power spectrum ports
    output logic             psd_a_en,
    output logic             psd_a_we,
    output logic [8:0]       psd_a_addr,
    output logic [31:0]      psd_a_wdata,
    input  logic [24:0]      psd_a_rdata,
    output logic             psd_b_en,
    output logic [8:0]       psd_b_addr,
    output logic [31:0]      psd_b_wdata,

    output logic             search_go
);

    localparam int DEPTH = 7;

    // butterfly index and bin half of each cycle
    logic [7:0] index;
    logic       phase;

    assign index     = issue_full ? issue_count[7:0] : issue_count[8:1];
    assign phase     = ~issue_full & issue_count[0];
    assign read_en   = issue_valid & ~phase;
    assign read_addr = index;

    // control pipeline
    logic [DEPTH:1] pipe_valid;
    logic [DEPTH:1] pipe_last;
    logic [DEPTH-1:1] pipe_full;
    logic [DEPTH-1:1] pipe_phase;
    logic [7:0]     pipe_index [1:DEPTH-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            pipe_last  <= '0;
        end else begin
            pipe_valid <= {pipe_valid[DEPTH-1:1], issue_valid};
            pipe_last  <= {pipe_last[DEPTH-1:1], issue_last};
        end
    end

    always_ff @(posedge clk) begin
        pipe_full  <= {pipe_full[DEPTH-2:1], issue_full};
        pipe_phase <= {pipe_phase[DEPTH-2:1], phase};
        pipe_index[1] <= index;
        for (int k = 2; k < DEPTH; k++) begin
            pipe_index[k] <= pipe_index[k-1];
        end
    end

    // last butterfly: point 2j in bank parity(j), point 2j+1 in the other
    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;
    logic               parity;

    assign parity = ^pipe_index[2];
    assign a_re   = read_data[parity][11:0];
    assign a_im   = read_data[parity][27:16];
    assign b_re   = read_data[~parity][11:0];
    assign b_im   = read_data[~parity][27:16];

    // form both bins; the twiddle is (2047, 0)
    logic signed [11:0] lower_re;
    logic signed [11:0] lower_im;
    logic signed [11:0] upper_re;
    logic signed [11:0] upper_im;
    logic signed [24:0] diff_re;
    logic signed [24:0] diff_im;

    assign diff_re = 25'(a_re) - 25'(b_re);
    assign diff_im = 25'(a_im) - 25'(b_im);

    always_ff @(posedge clk) begin
        lower_re <= 12'((13'(a_re) + 13'(b_re) + 13'sd1) >>> 1);
        lower_im <= 12'((13'(a_im) + 13'(b_im) + 13'sd1) >>> 1);
        upper_re <= 12'(((diff_re <<< 11) - diff_re + 25'sd2048) >>> 12);
        upper_im <= 12'(((diff_im <<< 11) - diff_im + 25'sd2048) >>> 12);
    end

    assign square_enable = pipe_valid[3] & pipe_full[3];
    assign square_re     = upper_re;
    assign square_im     = upper_im;

    // square one bin: the lower one, or the upper one in the second half-rate cycle
    logic signed [11:0] bin_re;
    logic signed [11:0] bin_im;
    logic [22:0]        square0;
    logic [22:0]        square1;
    logic [22:0]        power;

    assign bin_re = pipe_phase[3] ? upper_re : lower_re;
    assign bin_im = pipe_phase[3] ? upper_im : lower_im;

    always_ff @(posedge clk) begin
        square0 <= 23'(bin_re * bin_re);
        square1 <= 23'(bin_im * bin_im);
        power   <= square0 + square1;
    end

    // read, add and write one bin a cycle
    logic [24:0] total;

    always_ff @(posedge clk) begin
        total <= psd_a_rdata + 25'(power);
    end

    function automatic logic [7:0] reverse(input logic [7:0] value);
        for (int k = 0; k < 8; k++) begin
            reverse[k] = value[7-k];
        end
    endfunction

    logic full_write;
    logic half_read;
    logic half_write;

    assign full_write = pipe_valid[5] & pipe_full[5];
    assign half_read  = pipe_valid[3] & ~pipe_full[3];
    assign half_write = pipe_valid[6] & ~pipe_full[6];

    // the first transform writes both bins through both ports
    always_comb begin
        psd_a_en = full_write | half_read;
        psd_a_we = full_write;
        if (full_write) begin
            psd_a_addr = {1'b0, reverse(pipe_index[5])};
        end else begin
            psd_a_addr = {pipe_phase[3], reverse(pipe_index[3])};
        end
        psd_a_wdata = {9'd0, power};

        psd_b_en = full_write | half_write;
        if (full_write) begin
            psd_b_addr  = {1'b1, reverse(pipe_index[5])};
            psd_b_wdata = {9'd0, square_sum};
        end else begin
            psd_b_addr  = {pipe_phase[6], reverse(pipe_index[6])};
            psd_b_wdata = {7'd0, total};
        end
    end

    assign search_go = pipe_valid[DEPTH] & pipe_last[DEPTH];

endmodule
