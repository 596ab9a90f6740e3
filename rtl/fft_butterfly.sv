// Radix-2 butterfly for stages 1 to 8

module fft_butterfly (
    input  logic             clk,
    input  logic             rst_n,

    // issue
    input  logic             issue_valid,
    input  logic [2:0]       issue_stage,
    input  logic [7:0]       issue_index,
    input  logic [1:0]       issue_fft,
    input  logic             lead,
    input  logic [1:0]       lead_fft,

    // snapshot reads for stage 1
    output logic             snap_read,
    output logic [8:0]       snap_addr,
    input  logic [63:0]      snap_rdata,

    // bank reads on port A, writes on port B
    output logic [1:0]       read_en,
    output logic [1:0][7:0]  read_addr,
    input  logic [1:0][31:0] read_data,
    output logic [1:0]       write_en,
    output logic [1:0][7:0]  write_addr,
    output logic [1:0][31:0] write_data,

    // upper bin squares during the full-rate stage 9
    input  logic             square_enable,
    input  logic [11:0]      square_re,
    input  logic [11:0]      square_im,
    output logic [22:0]      square_sum,

    // stage 9 bank reads, checked against writes in flight
    input  logic             other_read,
    input  logic [7:0]       other_addr
);

    import nbis_pkg::twiddle_re;
    import nbis_pkg::twiddle_im;

    localparam int DEPTH = 5;

    // butterfly points and twiddle exponent
    logic [7:0] span;
    logic [7:0] low_mask;
    logic [8:0] point_a;
    logic [7:0] addr_b;
    logic       parity_a;
    logic [7:0] exponent;
    logic [1:0] lane;
    logic       first;

    assign span     = 8'd128 >> issue_stage;
    assign low_mask = 8'hff >> issue_stage;
    assign point_a  = {issue_index & ~low_mask, 1'b0} | {1'b0, issue_index & low_mask};
    assign addr_b   = point_a[8:1] | span;
    assign parity_a = ^point_a;
    assign exponent = issue_index << issue_stage;
    assign lane     = issue_index[1:0];
    assign first    = (issue_stage == 3'd0);

    // stage 1 operands from the snapshot
    // Word A is read at lane 3 of the previous group (or the lead cycle) and
    // held, word B at lane 0 and used from the read register while it lasts.
    always_comb begin
        snap_read = lead | (issue_valid & first & ((lane == 2'd0) | ((lane == 2'd3) & (issue_index != 8'd255))));
        if (lead) begin
            snap_addr = {lead_fft, 7'd0};
        end else if (lane == 2'd0) begin
            snap_addr = {issue_fft, 1'b1, issue_index[7:2]};
        end else begin
            snap_addr = {issue_fft, 1'b0, issue_index[7:2] + 6'd1};
        end
    end

    // stages 2 to 8 read both banks
    always_comb begin
        read_en = {2{issue_valid & ~first}};
        if (parity_a) begin
            read_addr[1] = point_a[8:1];
            read_addr[0] = addr_b;
        end else begin
            read_addr[0] = point_a[8:1];
            read_addr[1] = addr_b;
        end
    end

    // control pipeline
    logic [DEPTH:1] pipe_valid;
    logic [DEPTH:1] pipe_parity;
    logic [7:0]     pipe_addr_a [1:DEPTH];
    logic [7:0]     pipe_addr_b [1:DEPTH];
    logic [2:1]     pipe_first;
    logic [1:0]     pipe_lane [1:2];
    logic [7:0]     pipe_exponent [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[DEPTH-1:1], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        pipe_parity[1]   <= parity_a;
        pipe_addr_a[1]   <= point_a[8:1];
        pipe_addr_b[1]   <= addr_b;
        pipe_first[1]    <= first;
        pipe_lane[1]     <= lane;
        pipe_exponent[1] <= exponent;
        for (int k = 2; k <= DEPTH; k++) begin
            pipe_parity[k] <= pipe_parity[k-1];
            pipe_addr_a[k] <= pipe_addr_a[k-1];
            pipe_addr_b[k] <= pipe_addr_b[k-1];
        end
        pipe_first[2]    <= pipe_first[1];
        pipe_lane[2]     <= pipe_lane[1];
        pipe_exponent[2] <= pipe_exponent[1];
    end

    // hold snapshot words for stage 1
    logic [63:0] hold_a;
    logic [15:0] hold_b;

    always_ff @(posedge clk) begin
        if (pipe_valid[1] & pipe_first[1] & (pipe_lane[1] == 2'd0)) begin
            hold_a <= snap_rdata;
        end
        if (pipe_valid[2] & pipe_first[2] & (pipe_lane[2] == 2'd2)) begin
            hold_b <= snap_rdata[63:48];
        end
    end

    // select operands
    logic [15:0]        sample_a;
    logic [15:0]        sample_b;
    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;

    always_comb begin
        sample_a = hold_a[16*pipe_lane[2] +: 16];
        if (pipe_lane[2] == 2'd3) begin
            sample_b = hold_b;
        end else begin
            sample_b = snap_rdata[16*pipe_lane[2] +: 16];
        end
        if (pipe_first[2]) begin
            a_re = {sample_a[7], sample_a[7:0], 3'd0};
            a_im = {sample_a[15], sample_a[15:8], 3'd0};
            b_re = {sample_b[7], sample_b[7:0], 3'd0};
            b_im = {sample_b[15], sample_b[15:8], 3'd0};
        end else begin
            a_re = read_data[pipe_parity[2]][11:0];
            a_im = read_data[pipe_parity[2]][27:16];
            b_re = read_data[~pipe_parity[2]][11:0];
            b_im = read_data[~pipe_parity[2]][27:16];
        end
    end

    // add and subtract
    logic signed [11:0] sum_re [3:DEPTH];
    logic signed [11:0] sum_im [3:DEPTH];
    logic signed [12:0] diff_re;
    logic signed [12:0] diff_im;
    logic signed [11:0] weight_re;
    logic signed [11:0] weight_im;

    always_ff @(posedge clk) begin
        sum_re[3]   <= 12'((13'(a_re) + 13'(b_re) + 13'sd1) >>> 1);
        sum_im[3]   <= 12'((13'(a_im) + 13'(b_im) + 13'sd1) >>> 1);
        diff_re     <= 13'(a_re) - 13'(b_re);
        diff_im     <= 13'(a_im) - 13'(b_im);
        weight_re   <= twiddle_re(pipe_exponent[2]);
        weight_im   <= twiddle_im(pipe_exponent[2]);
        for (int k = 4; k <= DEPTH; k++) begin
            sum_re[k] <= sum_re[k-1];
            sum_im[k] <= sum_im[k-1];
        end
    end

    // multiply, or square the upper bin in stage 9
    logic signed [12:0] factor0_x;
    logic signed [11:0] factor0_y;
    logic signed [12:0] factor1_x;
    logic signed [11:0] factor1_y;
    logic signed [23:0] product0;
    logic signed [23:0] product1;
    logic signed [23:0] product2;
    logic signed [23:0] product3;
    logic               square_mode;

    always_comb begin
        if (square_enable) begin
            factor0_x = 13'(signed'(square_re));
            factor0_y = square_re;
            factor1_x = 13'(signed'(square_im));
            factor1_y = square_im;
        end else begin
            factor0_x = diff_re;
            factor0_y = weight_re;
            factor1_x = diff_im;
            factor1_y = weight_im;
        end
    end

    always_ff @(posedge clk) begin
        product0    <= 24'(factor0_x * factor0_y);
        product1    <= 24'(factor1_x * factor1_y);
        product2    <= 24'(diff_re * weight_im);
        product3    <= 24'(diff_im * weight_re);
        square_mode <= square_enable;
    end

    // add products and round
    logic signed [23:0] result_re;
    logic signed [11:0] result_im;

    always_ff @(posedge clk) begin
        if (square_mode) begin
            result_re <= product0 + product1;
        end else begin
            result_re <= product0 - product1 + 24'sd2048;
        end
        result_im <= 12'((product2 + product3 + 24'sd2048) >>> 12);
    end

    assign square_sum = result_re[22:0];

    // write both results
    logic [31:0] upper_word;
    logic [31:0] lower_word;

    assign lower_word = {{4{sum_im[DEPTH][11]}}, sum_im[DEPTH], {4{sum_re[DEPTH][11]}}, sum_re[DEPTH]};
    assign upper_word = {{4{result_im[11]}}, result_im, {4{result_re[23]}}, result_re[23:12]};

    always_comb begin
        write_en = {2{pipe_valid[DEPTH]}};
        if (pipe_parity[DEPTH]) begin
            write_addr[1] = pipe_addr_a[DEPTH];
            write_data[1] = lower_word;
            write_addr[0] = pipe_addr_b[DEPTH];
            write_data[0] = upper_word;
        end else begin
            write_addr[0] = pipe_addr_a[DEPTH];
            write_data[0] = lower_word;
            write_addr[1] = pipe_addr_b[DEPTH];
            write_data[1] = upper_word;
        end
    end

    // no bank read may meet a point whose write is still in the pipeline
    function automatic logic in_flight(input logic bank, input logic [7:0] addr,
                                       input logic [DEPTH:1] valid, input logic [DEPTH:1] parity,
                                       input logic [7:0] lower [1:DEPTH], input logic [7:0] upper [1:DEPTH]);
        in_flight = 1'b0;
        for (int k = 1; k <= DEPTH; k++) begin
            if (valid[k] & (parity[k] == bank) & (lower[k] == addr)) begin
                in_flight = 1'b1;
            end
            if (valid[k] & (parity[k] != bank) & (upper[k] == addr)) begin
                in_flight = 1'b1;
            end
        end
    endfunction

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            assert (!(read_en[bank] & in_flight(bank[0], read_addr[bank], pipe_valid, pipe_parity, pipe_addr_a, pipe_addr_b)));
            assert (!(other_read & in_flight(bank[0], other_addr, pipe_valid, pipe_parity, pipe_addr_a, pipe_addr_b)));
        end
    end

endmodule
