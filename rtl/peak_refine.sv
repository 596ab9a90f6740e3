// Sub-bin refinement of the peaks

module peak_refine #(
    parameter int NOTCHES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     start,
    input  logic [NOTCHES-1:0]       entry_valid,
    input  logic [NOTCHES-1:0][8:0]  entry_bin,
    input  logic [NOTCHES-1:0][24:0] entry_power,
    input  logic [NOTCHES-1:0][24:0] entry_neighbour,
    input  logic [NOTCHES-1:0]       entry_upper,
    output logic                     busy,
    output logic [NOTCHES-1:0][19:0] freq
);

    localparam int INDEX_BITS = (NOTCHES > 2) ? 2 : 1;

    typedef enum logic [1:0] {
        CHOOSE,
        PEAK_ROOT,
        NEIGHBOUR_ROOT,
        DIVIDE
    } step_t;

    step_t                 step;
    logic [INDEX_BITS-1:0] index;
    logic                  last;
    logic [12:0]           peak_root;

    logic        root_start;
    logic [24:0] radicand;
    logic        root_done;
    logic [12:0] root;
    logic        divide_start;
    logic        divide_done;
    logic [6:0]  delta;

    assign last = (32'(index) == NOTCHES - 1);

    // roots of the peak and of its stronger neighbour, then their ratio
    assign root_start   = busy & (((step == CHOOSE) & entry_valid[index]) | ((step == PEAK_ROOT) & root_done));
    assign radicand     = (step == CHOOSE) ? entry_power[index] : entry_neighbour[index];
    assign divide_start = (step == NEIGHBOUR_ROOT) & root_done;

    integer_sqrt u_root (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (root_start),
        .radicand (radicand),
        .done     (root_done),
        .root     (root)
    );

    fraction_divide u_divide (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .numerator   (root),
        .denominator ({1'b0, peak_root} + {1'b0, root}),
        .done        (divide_done),
        .quotient    (delta)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            step  <= CHOOSE;
            index <= '0;
        end else if (start) begin
            busy  <= 1'b1;
            step  <= CHOOSE;
            index <= '0;
        end else if (busy) begin
            case (step)
                CHOOSE: begin
                    if (entry_valid[index]) begin
                        step <= PEAK_ROOT;
                    end else begin
                        busy  <= ~last;
                        index <= index + 1'b1;
                    end
                end
                PEAK_ROOT: begin
                    if (root_done) begin
                        step <= NEIGHBOUR_ROOT;
                    end
                end
                NEIGHBOUR_ROOT: begin
                    if (root_done) begin
                        step <= DIVIDE;
                    end
                end
                default: begin
                    if (divide_done) begin
                        step  <= CHOOSE;
                        busy  <= ~last;
                        index <= index + 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (root_done & (step == PEAK_ROOT)) begin
            peak_root <= root;
        end
    end

    // move the bin centre toward the stronger neighbour by 16 delta
    always_ff @(posedge clk) begin
        for (int i = 0; i < NOTCHES; i++) begin
            if (divide_done & (32'(index) == i)) begin
                if (entry_upper[i]) begin
                    freq[i] <= {entry_bin[i], 11'd0} + {9'd0, delta, 4'd0};
                end else begin
                    freq[i] <= {entry_bin[i], 11'd0} - {9'd0, delta, 4'd0};
                end
            end
        end
    end

endmodule
