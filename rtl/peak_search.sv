// Peak search over the power spectrum

module peak_search #(
    parameter int NOTCHES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     go,
    input  logic [31:0]              threshold,
    input  logic [NOTCHES-1:0]       fixed_active,
    input  logic [NOTCHES-1:0][19:0] fixed_freq,

    // two bins a cycle, bin 2p on port A and 2p+1 on port B
    output logic                     read_en,
    output logic [7:0]               read_pair,
    input  logic [24:0]              psd_a_rdata,
    input  logic [24:0]              psd_b_rdata,

    // strongest peaks first
    output logic                     done,
    output logic [NOTCHES-1:0]       entry_valid,
    output logic [NOTCHES-1:0][8:0]  entry_bin,
    output logic [NOTCHES-1:0][24:0] entry_power,
    output logic [NOTCHES-1:0][24:0] entry_neighbour,
    output logic [NOTCHES-1:0]       entry_upper
);

    // read pairs 255, 0, 1, ..., 255
    logic       reading;
    logic [8:0] count;

    assign read_en   = reading;
    assign read_pair = count[7:0] - 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            count   <= '0;
        end else if (go) begin
            reading <= 1'b1;
            count   <= '0;
        end else if (reading) begin
            reading <= (count != 9'd256);
            count   <= count + 9'd1;
        end
    end

    // follow the read latency
    logic [2:1] pipe_valid;
    logic [2:1] pipe_first;
    logic [2:1] pipe_last;
    logic [7:0] pipe_pair [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
            pipe_first <= '0;
            pipe_last  <= '0;
        end else begin
            pipe_valid <= {pipe_valid[1], reading};
            pipe_first <= {pipe_first[1], reading & (count == 9'd0)};
            pipe_last  <= {pipe_last[1], reading & (count == 9'd256)};
        end
    end

    always_ff @(posedge clk) begin
        pipe_pair[1] <= read_pair;
        pipe_pair[2] <= pipe_pair[1];
    end

    // window of four bins 2p-2 to 2p+1
    logic [24:0] current_low;
    logic [24:0] current_high;
    logic [24:0] previous_low;
    logic [24:0] previous_high;
    logic        previous_rising;
    logic        current_rising;
    logic        step_up;
    logic        odd_peak;
    logic        even_peak;

    assign current_low    = psd_a_rdata;
    assign current_high   = psd_b_rdata;
    assign current_rising = (current_high >= current_low);
    assign step_up        = (current_low >= previous_high);
    assign odd_peak       = previous_rising & ~step_up;
    assign even_peak      = step_up & ~current_rising;

    always_ff @(posedge clk) begin
        if (pipe_valid[2]) begin
            previous_low    <= current_low;
            previous_high   <= current_high;
            previous_rising <= current_rising;
        end
    end

    // at most one of two neighbouring bins is a local maximum
    logic        candidate_valid;
    logic        candidate_last;
    logic [8:0]  candidate_bin;
    logic [24:0] candidate_power;
    logic [24:0] candidate_left;
    logic [24:0] candidate_right;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_last  <= 1'b0;
        end else begin
            candidate_valid <= pipe_valid[2] & ~pipe_first[2] & (odd_peak | even_peak);
            candidate_last  <= pipe_last[2];
        end
    end

    always_ff @(posedge clk) begin
        if (odd_peak) begin
            candidate_bin   <= {pipe_pair[2], 1'b0} - 9'd1;
            candidate_power <= previous_high;
            candidate_left  <= previous_low;
            candidate_right <= current_low;
        end else begin
            candidate_bin   <= {pipe_pair[2], 1'b0};
            candidate_power <= current_low;
            candidate_left  <= previous_high;
            candidate_right <= current_high;
        end
    end

    // bins of fixed notches, taken when the search starts
    logic [NOTCHES-1:0]      fixed_on;
    logic [NOTCHES-1:0][8:0] fixed_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fixed_on <= '0;
        end else if (go) begin
            fixed_on <= fixed_active;
        end
    end

    always_ff @(posedge clk) begin
        if (go) begin
            for (int n = 0; n < NOTCHES; n++) begin
                fixed_bin[n] <= 9'((fixed_freq[n] + 20'd1024) >> 11);
            end
        end
    end

    // accept a candidate above the threshold and clear of fixed notches
    logic       excluded;
    logic       accept;
    logic [8:0] offset;

    always_comb begin
        excluded = 1'b0;
        for (int n = 0; n < NOTCHES; n++) begin
            offset = candidate_bin - fixed_bin[n];
            if (fixed_on[n] & ((offset == 9'd0) | (offset == 9'd1) | (offset == 9'd511))) begin
                excluded = 1'b1;
            end
        end
    end

    assign accept = candidate_valid & (threshold[31:25] == 7'd0) & (candidate_power > threshold[24:0]) & ~excluded;

    // insert into the list, power first and the lower bin on a tie
    logic               upper;
    logic [24:0]        neighbour;
    logic [NOTCHES-1:0] beats;

    assign upper     = (candidate_right >= candidate_left);
    assign neighbour = upper ? candidate_right : candidate_left;

    always_comb begin
        for (int i = 0; i < NOTCHES; i++) begin
            beats[i] = ~entry_valid[i] | (candidate_power > entry_power[i])
                     | ((candidate_power == entry_power[i]) & (candidate_bin < entry_bin[i]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            done        <= 1'b0;
        end else begin
            done <= candidate_last;
            if (go) begin
                entry_valid <= '0;
            end else if (accept) begin
                for (int i = 0; i < NOTCHES; i++) begin
                    if (beats[i]) begin
                        entry_valid[i] <= (i == 0) ? 1'b1 : (beats[i-1] ? entry_valid[i-1] : 1'b1);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            for (int i = 0; i < NOTCHES; i++) begin
                if (beats[i]) begin
                    if ((i == 0) || !beats[i-1]) begin
                        entry_bin[i]       <= candidate_bin;
                        entry_power[i]     <= candidate_power;
                        entry_neighbour[i] <= neighbour;
                        entry_upper[i]     <= upper;
                    end else begin
                        entry_bin[i]       <= entry_bin[i-1];
                        entry_power[i]     <= entry_power[i-1];
                        entry_neighbour[i] <= entry_neighbour[i-1];
                        entry_upper[i]     <= entry_upper[i-1];
                    end
                end
            end
        end
    end

endmodule
