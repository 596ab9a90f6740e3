// CIR accumulator

module cir_accum (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [63:0]       nb_data,
    input  logic              nb_valid,
    input  logic              nb_sym,
    input  logic              hunt_evt,
    input  logic              acq_evt,
    input  logic              sfd_evt,
    input  logic              configured,
    input  logic [9:0]        cfg_cir_symbols,
    output logic              cir_busy,
    output logic              res_first,
    output logic              res_add,
    output logic              res_word,
    output logic              res_last,
    output logic              rg_start,
    output logic              rg_abandon,
    input  logic              rg_done,
    input  logic              rg_en,
    input  logic [6:0]        rg_addr,
    output logic [127:0]      rg_data,
    output logic [3:0]        cir_a_en,
    output logic [3:0][7:0]   cir_a_addr,
    input  logic [3:0][31:0]  cir_a_rdata,
    output logic [3:0]        cir_b_en,
    output logic [3:0][7:0]   cir_b_addr,
    output logic [3:0][31:0]  cir_b_wdata
);

    localparam logic [6:0] LAST_WORD = 7'd126;
    localparam logic [4:0] SETTLE    = 5'd31;

    typedef enum logic [1:0] {
        IDLE,
        ACCUMULATE,
        WAIT_SFD,
        WAIT_START
    } state_t;

    state_t state;

    // acquisition and period control
    logic       armed;
    logic       sfd_last;
    logic [1:0] sym_delay;
    logic       sfd_seen;
    logic       last_period;
    logic [9:0] period;
    logic [9:0] period_limit;
    logic [4:0] settle;
    logic       acquire;
    logic       accumulating;
    logic       abort;
    logic       stop;
    logic       start;
    logic       finish;
    logic       launch;

    // window ownership, the accumulation uses the other window
    logic window;
    logic regen_busy;
    logic abandoned;

    // word position, in the input register alignment
    logic       word_on;
    logic [6:0] word_t;
    logic       word_first;

    // bank access pipeline, one stage per word
    logic        near_on;
    logic [6:0]  near_t;
    logic        near_first;
    logic        read_on;
    logic        read_write;
    logic [6:0]  read_t;
    logic        read_first;
    logic        wait_write;
    logic [6:0]  wait_t;
    logic        wait_first;
    logic        add_write;
    logic [6:0]  add_t;
    logic [3:0]  add_first;
    logic [63:0] sample_read;
    logic [63:0] sample_wait;
    logic [63:0] sample_add;
    logic [3:0][31:0] sum;

    // decode the receiver events
    assign accumulating = state == ACCUMULATE;
    assign acquire      = nb_sym & armed & configured & ((state == IDLE) | (state == WAIT_SFD));
    assign abort        = hunt_evt & (acquire | accumulating | (state == WAIT_SFD));
    assign stop         = word_on & (last_period | sfd_evt);
    assign start        = accumulating & sym_delay[1] & ~stop & ~hunt_evt;
    assign finish       = accumulating & word_on & (word_t == LAST_WORD) & stop & ~hunt_evt;
    assign launch       = (state == WAIT_START) & (settle == '0) & ~regen_busy;

    assign cir_busy = (state != IDLE) | regen_busy | acquire;

    // sequence acquisition, periods and regeneration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            armed        <= 1'b0;
            sfd_last     <= 1'b0;
            sym_delay    <= '0;
            sfd_seen     <= 1'b0;
            last_period  <= 1'b0;
            period       <= '0;
            period_limit <= '0;
            settle       <= '0;
            window       <= 1'b1;
            regen_busy   <= 1'b0;
            abandoned    <= 1'b0;
            word_on      <= 1'b0;
            word_t       <= '0;
            word_first   <= 1'b0;
            res_first    <= 1'b0;
            res_add      <= 1'b0;
            res_last     <= 1'b0;
            rg_start     <= 1'b0;
            rg_abandon   <= 1'b0;
        end else begin
            sfd_last  <= sfd_evt;
            sym_delay <= {sym_delay[0], nb_sym};

            // arm on cor_acq only while no window accumulates or waits to regenerate
            armed <= (armed | acq_evt) & ((state == IDLE) | (state == WAIT_SFD)) & ~acquire & ~hunt_evt;

            // count the periods of one accumulation
            if (acquire) begin
                period       <= '0;
                period_limit <= cfg_cir_symbols;
                sfd_seen     <= sfd_last | sfd_evt;
                last_period  <= sfd_last | sfd_evt;
            end else if (accumulating) begin
                sfd_seen    <= sfd_seen | sfd_evt;
                last_period <= last_period | sfd_evt | (start & (period == period_limit));
            end
            if (start) begin
                period <= period + 1'b1;
            end

            // track the word of the period in the input register
            if (abort) begin
                word_on <= 1'b0;
            end else if (start) begin
                word_on    <= 1'b1;
                word_t     <= '0;
                word_first <= period == '0;
            end else if (word_on && word_t == LAST_WORD) begin
                word_on <= 1'b0;
            end else if (word_on) begin
                word_t <= word_t + 1'b1;
            end

            if (abort) begin
                state <= IDLE;
            end else if (acquire) begin
                state <= ACCUMULATE;
            end else begin
                case (state)
                    ACCUMULATE: begin
                        if (finish) begin
                            state <= (sfd_seen | sfd_evt) ? WAIT_START : WAIT_SFD;
                        end
                    end
                    WAIT_SFD: begin
                        if (sfd_last) begin
                            state <= WAIT_START;
                        end
                    end
                    WAIT_START: begin
                        if (launch) begin
                            state <= IDLE;
                        end
                    end
                    default: begin
                        state <= state;
                    end
                endcase
            end

            // hold the stream start 32 cycles behind the last write, for the residue
            if (finish) begin
                settle <= SETTLE;
            end else if (settle != '0) begin
                settle <= settle - 1'b1;
            end

            res_add   <= start;
            res_first <= start & (period == '0);
            res_last  <= word_on & (word_t == LAST_WORD);
            rg_start  <= launch;

            // hand the window to the regenerator, or take port A back from it
            rg_abandon <= start & (period != '0) & regen_busy & ~abandoned;
            if (launch) begin
                window     <= ~window;
                regen_busy <= 1'b1;
                abandoned  <= 1'b0;
            end else if (rg_done) begin
                regen_busy <= 1'b0;
            end else if (start && period != '0 && regen_busy) begin
                abandoned <= 1'b1;
            end
        end
    end

    // carry each word to its read and its write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near_on    <= 1'b0;
            near_t     <= '0;
            near_first <= 1'b0;
            read_on    <= 1'b0;
            read_write <= 1'b0;
            read_t     <= '0;
            read_first <= 1'b0;
            wait_write <= 1'b0;
            wait_t     <= '0;
            wait_first <= 1'b0;
            add_write  <= 1'b0;
            add_t      <= '0;
            add_first  <= '0;
            cir_b_en   <= '0;
            cir_b_addr <= '0;
        end else begin
            near_on    <= word_on;
            near_t     <= word_t;
            near_first <= word_first;

            // skip invalid words after the first period, as they add zero
            read_on    <= near_on & ~near_first & nb_valid;
            read_write <= near_on & (near_first | nb_valid);
            read_t     <= near_t;
            read_first <= near_first;

            wait_write <= read_write;
            wait_t     <= read_t;
            wait_first <= read_first;

            add_write <= wait_write;
            add_t     <= wait_t;
            // keep a copy for each lane, as the lanes sit at banks far apart
            add_first <= {4{wait_first}};

            cir_b_en   <= {4{add_write}};
            cir_b_addr <= {4{~window, add_t}};
        end
    end

    // delay the notched word to its read data
    always_ff @(posedge clk) begin
        sample_read <= nb_data;
        sample_wait <= sample_read;
        sample_add  <= sample_wait;
        cir_b_wdata <= sum;
    end

    // add the sample to the old tap, or start from zero in the first period
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic signed [15:0] old_i;
        logic signed [15:0] old_q;
        logic signed [16:0] new_i;
        logic signed [16:0] new_q;

        assign old_i = add_first[lane] ? '0 : cir_a_rdata[lane][15:0];
        assign old_q = add_first[lane] ? '0 : cir_a_rdata[lane][31:16];
        assign new_i = 17'(old_i) + 17'(signed'(sample_add[16*lane +: 8]));
        assign new_q = 17'(old_q) + 17'(signed'(sample_add[16*lane+8 +: 8]));

        assign sum[lane] = {saturate(new_q), saturate(new_i)};
    end

    // share port A between the accumulation and the regenerator
    for (genvar lane = 0; lane < 4; lane++) begin : g_port_a
        assign cir_a_en[lane]   = read_on | rg_en;
        assign cir_a_addr[lane] = read_on ? {~window, read_t} : {window, rg_addr};
    end

    assign rg_data = cir_a_rdata;

    // mark the period words in the notch bank output register
    assign res_word = near_on;

    // the abandon clears port A two cycles before the accumulation reads
    a_port_shared: assert property (@(posedge clk) !(read_on && rg_en));

    function automatic logic [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            saturate = 16'h7fff;
        end else if (value < -17'sd32768) begin
            saturate = 16'h8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

endmodule
