module wfp_fit_solver #(
    parameter int FIT_LANES = 2
) (
    input  logic                             core_clk,
    input  logic                             core_pipe_rst_n,
    input  logic                             solve_start,
    input  logic [FIT_LANES-1:0][39:0]       acc_h00,
    input  logic [FIT_LANES-1:0][39:0]       acc_h01,
    input  logic [FIT_LANES-1:0][39:0]       acc_h02,
    input  logic [FIT_LANES-1:0][39:0]       acc_h11,
    input  logic [FIT_LANES-1:0][39:0]       acc_h12,
    input  logic [FIT_LANES-1:0][39:0]       acc_h22,
    input  logic [FIT_LANES-1:0][39:0]       acc_b0,
    input  logic [FIT_LANES-1:0][39:0]       acc_b1,
    input  logic [FIT_LANES-1:0][39:0]       acc_b2,
    input  logic [14:0]                      amp,
    input  logic [15:0]                      mu,
    input  logic [12:0]                      s,
    input  logic [3:0]                       lambda_shift,
    output logic                             solve_done,
    output logic [14:0]                      new_amp,
    output logic [15:0]                      new_mu,
    output logic [12:0]                      new_s
);

    // step numbers of the sequence
    localparam int STEP_SUM = 1;
    localparam int STEP_DAMP = 2;
    localparam int STEP_EXPONENT = 3;
    localparam int STEP_SCALE = 4;
    localparam int STEP_COFACTOR_ISSUE = 5;
    localparam int STEP_RIGHT_EXPONENT = 5;
    localparam int STEP_RIGHT = 6;
    localparam int STEP_PRODUCT_ISSUE = 11;
    localparam int STEP_DETERMINANT_LENGTH = 17;
    localparam int STEP_DETERMINANT_MANTISSA = 18;
    localparam int STEP_RECIPROCAL = 19;
    localparam int RECIPROCAL_BITS = 13;
    localparam int STEP_NUMERATOR_MAGNITUDE = 23;
    localparam int STEP_NUMERATOR_LENGTH = 24;
    localparam int STEP_NUMERATOR_MANTISSA = 25;
    localparam int STEP_MANTISSA_ISSUE = STEP_RECIPROCAL + RECIPROCAL_BITS;
    localparam int STEP_QUOTIENT = STEP_MANTISSA_ISSUE + 2;
    localparam int STEP_SIGN = STEP_QUOTIENT + 1;
    localparam int STEP_CLAMP = STEP_SIGN + 1;
    localparam int STEP_APPLY = STEP_CLAMP + 1;
    localparam int STEP_DONE = STEP_APPLY + 1;

    logic [5:0] step;
    logic       busy;
    logic [5:0] step_next;
    logic       busy_next;

    logic [14:0] old_amp;
    logic [15:0] old_mu;
    logic [12:0] old_s;
    logic [3:0]  damping_shift;

    always_comb begin
        busy_next = busy;
        step_next = step;
        if (solve_start) begin
            busy_next = 1'b1;
            step_next = 6'd1;
        end else if (busy && step == STEP_DONE[5:0]) begin
            busy_next = 1'b0;
            step_next = '0;
        end else if (busy) begin
            step_next = step + 6'd1;
        end
    end

    always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
        if (!core_pipe_rst_n) begin
            busy <= 1'b0;
            step <= '0;
        end else begin
            busy <= busy_next;
            step <= step_next;
        end
    end

    // the loads of the lane sums and of the signed quotients, decoded from the next step
    logic sum_load;
    logic sign_load;

    always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
        if (!core_pipe_rst_n) begin
            sum_load <= 1'b0;
            sign_load <= 1'b0;
        end else begin
            sum_load <= busy_next && step_next == STEP_SUM[5:0];
            sign_load <= busy_next && step_next == STEP_SIGN[5:0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (solve_start) begin
            old_amp <= amp;
            old_mu <= mu;
            old_s <= s;
            damping_shift <= lambda_shift;
        end
    end

    // lane sums
    function automatic logic signed [41:0] lane_sum(input logic [FIT_LANES-1:0][39:0] values);
        logic signed [41:0] total;
        total = '0;
        for (int lane = 0; lane < FIT_LANES; lane++) begin
            total = total + 42'(signed'(values[lane]));
        end
        return total;
    endfunction

    function automatic logic [5:0] bit_length(input logic [49:0] magnitude);
        logic [5:0] length;
        length = '0;
        for (int position = 0; position < 50; position++) begin
            if (magnitude[position]) begin
                length = 6'(position + 1);
            end
        end
        return length;
    endfunction

    // scale(x, k): x >>> k for k >= 0, x << -k otherwise; the column exponents keep
    // k_i + k_j within -10..34 and k_i within -5..17
    function automatic logic signed [11:0] scale_entry(input logic signed [43:0] value, input logic signed [6:0] shift);
        logic signed [11:0] result;
        logic [6:0] left;
        left = 7'(-shift);
        if (shift >= 0) begin
            result = 12'(value >>> shift[5:0]);
        end else begin
            result = 12'(value[11:0] << left[3:0]);
        end
        return result;
    endfunction

    function automatic logic signed [49:0] scale_right_side(input logic signed [41:0] value, input logic signed [6:0] shift);
        logic signed [49:0] result;
        logic [6:0] left;
        left = 7'(-shift);
        if (shift >= 0) begin
            result = 50'(value >>> shift[4:0]);
        end else begin
            result = 50'(value) <<< left[2:0];
        end
        return result;
    endfunction

    logic signed [41:0] sum_h00;
    logic signed [41:0] sum_h01;
    logic signed [41:0] sum_h02;
    logic signed [41:0] sum_h11;
    logic signed [41:0] sum_h12;
    logic signed [41:0] sum_h22;
    logic signed [41:0] sum_b0;
    logic signed [41:0] sum_b1;
    logic signed [41:0] sum_b2;

    // the lanes hold their accumulators from solve_start until the next accumulate pass,
    // and the sums are taken from them in the first step
    assign sum_h00 = lane_sum(acc_h00);
    assign sum_h01 = lane_sum(acc_h01);
    assign sum_h02 = lane_sum(acc_h02);
    assign sum_h11 = lane_sum(acc_h11);
    assign sum_h12 = lane_sum(acc_h12);
    assign sum_h22 = lane_sum(acc_h22);
    assign sum_b0 = lane_sum(acc_b0);
    assign sum_b1 = lane_sum(acc_b1);
    assign sum_b2 = lane_sum(acc_b2);

    // damping and the amplitude exponent
    logic signed [43:0] damped0;
    logic signed [43:0] damped1;
    logic signed [43:0] damped2;
    logic [3:0] amp_exponent;

    function automatic logic [3:0] amplitude_exponent(input logic [14:0] amplitude);
        logic [3:0] top;
        top = '0;
        for (int position = 0; position < 15; position++) begin
            if (amplitude[position]) begin
                top = 4'(position);
            end
        end
        return 4'(14) - top;
    endfunction

    // the nine lane sums are registered before any arithmetic on them
    logic signed [41:0] diagonal0;
    logic signed [41:0] diagonal1;
    logic signed [41:0] diagonal2;
    logic signed [41:0] held_h01;
    logic signed [41:0] held_h02;
    logic signed [41:0] held_h12;
    logic signed [41:0] held_b0;
    logic signed [41:0] held_b1;
    logic signed [41:0] held_b2;

    always_ff @(posedge core_clk) begin
        if (sum_load) begin
            diagonal0 <= sum_h00;
            diagonal1 <= sum_h11;
            diagonal2 <= sum_h22;
            held_h01 <= sum_h01;
            held_h02 <= sum_h02;
            held_h12 <= sum_h12;
            held_b0 <= sum_b0;
            held_b1 <= sum_b1;
            held_b2 <= sum_b2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_DAMP[5:0]) begin
            damped0 <= 44'(diagonal0) + 44'(diagonal0 >>> damping_shift) + 44'sd1;
            damped1 <= 44'(diagonal1) + 44'(diagonal1 >>> damping_shift) + 44'sd1;
            damped2 <= 44'(diagonal2) + 44'(diagonal2 >>> damping_shift) + 44'sd1;
            amp_exponent <= amplitude_exponent(old_amp);
        end
    end

    // column exponents k = ceil((bitlen(d) - 11) / 2), and the shifts of the matrix entries
    function automatic logic signed [6:0] column_exponent(input logic signed [43:0] damped);
        return (signed'(7'(bit_length(50'(damped)))) - 7'sd10) >>> 1;
    endfunction

    logic signed [6:0] column0;
    logic signed [6:0] column1;
    logic signed [6:0] column2;
    logic signed [6:0] shift00;
    logic signed [6:0] shift11;
    logic signed [6:0] shift22;
    logic signed [6:0] shift01;
    logic signed [6:0] shift02;
    logic signed [6:0] shift12;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_EXPONENT[5:0]) begin
            column0 <= column_exponent(damped0);
            column1 <= column_exponent(damped1);
            column2 <= column_exponent(damped2);
            shift00 <= column_exponent(damped0) + column_exponent(damped0);
            shift11 <= column_exponent(damped1) + column_exponent(damped1);
            shift22 <= column_exponent(damped2) + column_exponent(damped2);
            shift01 <= column_exponent(damped0) + column_exponent(damped1);
            shift02 <= column_exponent(damped0) + column_exponent(damped2);
            shift12 <= column_exponent(damped1) + column_exponent(damped2);
        end
    end

    // scaled matrix and right side
    logic signed [11:0] s00;
    logic signed [11:0] s01;
    logic signed [11:0] s02;
    logic signed [11:0] s11;
    logic signed [11:0] s12;
    logic signed [11:0] s22;
    logic signed [49:0] right0;
    logic signed [49:0] right1;
    logic signed [49:0] right2;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_SCALE[5:0]) begin
            s00 <= scale_entry(damped0, shift00);
            s11 <= scale_entry(damped1, shift11);
            s22 <= scale_entry(damped2, shift22);
            s01 <= scale_entry(44'(held_h01), shift01);
            s02 <= scale_entry(44'(held_h02), shift02);
            s12 <= scale_entry(44'(held_h12), shift12);
            right0 <= scale_right_side(held_b0, column0);
            right1 <= scale_right_side(held_b1, column1);
            right2 <= scale_right_side(held_b2, column2);
        end
    end

    // the bits beside the sign need no negation: bitlen(x) for x >= 0, bitlen(~x) otherwise
    logic [5:0] right_length;
    logic [5:0] right_shift;
    logic [5:0] length0;
    logic [5:0] length1;
    logic [5:0] length2;

    always_comb begin
        length0 = bit_length(right0 ^ {50{right0[49]}});
        length1 = bit_length(right1 ^ {50{right1[49]}});
        length2 = bit_length(right2 ^ {50{right2[49]}});
        right_length = length0;
        if (length1 > right_length) begin
            right_length = length1;
        end
        if (length2 > right_length) begin
            right_length = length2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_RIGHT_EXPONENT[5:0]) begin
            right_shift <= (right_length > 6'd11) ? right_length - 6'd11 : 6'd0;
        end
    end

    logic signed [11:0] v0;
    logic signed [11:0] v1;
    logic signed [11:0] v2;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_RIGHT[5:0]) begin
            v0 <= 12'(right0 >>> right_shift);
            v1 <= 12'(right1 >>> right_shift);
            v2 <= 12'(right2 >>> right_shift);
        end
    end

    // three 13 x 13 multipliers, operands registered, products registered
    logic signed [12:0] operand_a [3];
    logic signed [12:0] operand_b [3];
    logic signed [25:0] product [3];
    logic [3:0] operand_tag;
    logic       operand_valid;
    logic [3:0] product_tag;
    logic       product_valid;

    logic signed [24:0] c00;
    logic signed [24:0] c01;
    logic signed [24:0] c02;
    logic signed [24:0] c11;
    logic signed [24:0] c12;
    logic signed [24:0] c22;

    function automatic logic signed [12:0] high_part(input logic signed [24:0] value);
        return 13'(value >>> 12);
    endfunction

    function automatic logic signed [12:0] low_part(input logic signed [24:0] value);
        return {1'b0, value[11:0]};
    endfunction

    logic [3:0] issue_tag;
    logic       issue_valid;
    logic [3:0] issue_tag_next;
    logic       issue_valid_next;

    // the last issue multiplies the numerators' mantissas by the reciprocal of the determinant's
    logic [11:0] mantissa [3];
    logic [12:0] reciprocal;

    // The issue is decoded from the next step and registered, so that the operand mux starts from
    // a flop. The registers hold in every cycle what the same decode of the step gives.
    always_comb begin
        issue_valid_next = 1'b0;
        issue_tag_next = '0;
        if (busy_next && step_next >= STEP_COFACTOR_ISSUE[5:0] && step_next < 6'(STEP_COFACTOR_ISSUE + 4)) begin
            issue_valid_next = 1'b1;
            issue_tag_next = 4'(step_next - STEP_COFACTOR_ISSUE[5:0]);
        end else if (busy_next && step_next >= STEP_PRODUCT_ISSUE[5:0] && step_next < 6'(STEP_PRODUCT_ISSUE + 8)) begin
            issue_valid_next = 1'b1;
            issue_tag_next = 4'(step_next - STEP_PRODUCT_ISSUE[5:0] + 6'd4);
        end else if (busy_next && step_next == STEP_MANTISSA_ISSUE[5:0]) begin
            issue_valid_next = 1'b1;
            issue_tag_next = 4'd12;
        end
    end

    always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
        if (!core_pipe_rst_n) begin
            issue_valid <= 1'b0;
            issue_tag <= '0;
        end else begin
            issue_valid <= issue_valid_next;
            issue_tag <= issue_tag_next;
        end
    end

    always_ff @(posedge core_clk) begin
        operand_valid <= issue_valid;
        operand_tag <= issue_tag;
        case (issue_tag)
            4'd0: begin
                operand_a[0] <= 13'(s11);
                operand_b[0] <= 13'(s22);
                operand_a[1] <= 13'(s12);
                operand_b[1] <= 13'(s12);
                operand_a[2] <= 13'(s00);
                operand_b[2] <= 13'(s22);
            end
            4'd1: begin
                operand_a[0] <= 13'(s02);
                operand_b[0] <= 13'(s02);
                operand_a[1] <= 13'(s00);
                operand_b[1] <= 13'(s11);
                operand_a[2] <= 13'(s01);
                operand_b[2] <= 13'(s01);
            end
            4'd2: begin
                operand_a[0] <= 13'(s02);
                operand_b[0] <= 13'(s12);
                operand_a[1] <= 13'(s01);
                operand_b[1] <= 13'(s22);
                operand_a[2] <= 13'(s01);
                operand_b[2] <= 13'(s12);
            end
            4'd3: begin
                operand_a[0] <= 13'(s02);
                operand_b[0] <= 13'(s11);
                operand_a[1] <= 13'(s01);
                operand_b[1] <= 13'(s02);
                operand_a[2] <= 13'(s00);
                operand_b[2] <= 13'(s12);
            end
            4'd4: begin
                operand_a[0] <= 13'(s00);
                operand_b[0] <= high_part(c00);
                operand_a[1] <= 13'(s01);
                operand_b[1] <= high_part(c01);
                operand_a[2] <= 13'(s02);
                operand_b[2] <= high_part(c02);
            end
            4'd5: begin
                operand_a[0] <= 13'(s00);
                operand_b[0] <= low_part(c00);
                operand_a[1] <= 13'(s01);
                operand_b[1] <= low_part(c01);
                operand_a[2] <= 13'(s02);
                operand_b[2] <= low_part(c02);
            end
            4'd6: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= high_part(c00);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= high_part(c01);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= high_part(c02);
            end
            4'd7: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= low_part(c00);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= low_part(c01);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= low_part(c02);
            end
            4'd8: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= high_part(c01);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= high_part(c11);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= high_part(c12);
            end
            4'd9: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= low_part(c01);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= low_part(c11);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= low_part(c12);
            end
            4'd10: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= high_part(c02);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= high_part(c12);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= high_part(c22);
            end
            4'd12: begin
                operand_a[0] <= {1'b0, mantissa[0]};
                operand_b[0] <= {1'b0, reciprocal[11:0]};
                operand_a[1] <= {1'b0, mantissa[1]};
                operand_b[1] <= {1'b0, reciprocal[11:0]};
                operand_a[2] <= {1'b0, mantissa[2]};
                operand_b[2] <= {1'b0, reciprocal[11:0]};
            end
            default: begin
                operand_a[0] <= 13'(v0);
                operand_b[0] <= low_part(c02);
                operand_a[1] <= 13'(v1);
                operand_b[1] <= low_part(c12);
                operand_a[2] <= 13'(v2);
                operand_b[2] <= low_part(c22);
            end
        endcase
    end

    always_ff @(posedge core_clk) begin
        product_valid <= operand_valid;
        product_tag <= operand_tag;
        for (int unit = 0; unit < 3; unit++) begin
            product[unit] <= operand_a[unit] * operand_b[unit];
        end
    end

    // cofactors as their products arrive
    always_ff @(posedge core_clk) begin
        if (product_valid) begin
            case (product_tag)
                4'd0: begin
                    c00 <= 25'(product[0] - product[1]);
                    c11 <= 25'(product[2]);
                end
                4'd1: begin
                    c11 <= 25'(26'(c11) - product[0]);
                    c22 <= 25'(product[1] - product[2]);
                end
                4'd2: begin
                    c01 <= 25'(product[0] - product[1]);
                    c02 <= 25'(product[2]);
                end
                4'd3: begin
                    c02 <= 25'(26'(c02) - product[0]);
                    c12 <= 25'(product[1] - product[2]);
                end
                default: ;
            endcase
        end
    end

    // determinant and numerators: the high half's products count 2^12 times
    logic signed [39:0] determinant;
    logic signed [39:0] numerator0;
    logic signed [39:0] numerator1;
    logic signed [39:0] numerator2;


    // one adder serves the four sums; even tags carry the high halves, which are shifted. The
    // three products are added over two cycles, a cycle ahead of the accumulation
    logic signed [26:0] pair_sum;
    logic signed [25:0] third_product;
    logic [3:0]         pair_tag;
    logic               pair_valid;
    logic signed [27:0] triple_sum;
    logic signed [39:0] addend;
    logic signed [39:0] accumulated;
    logic signed [39:0] accumulate_sum;

    always_ff @(posedge core_clk) begin
        pair_valid <= product_valid && product_tag >= 4'd4;
        pair_tag <= product_tag;
        pair_sum <= 27'(product[0]) + 27'(product[1]);
        third_product <= product[2];
    end

    assign triple_sum = 28'(pair_sum) + 28'(third_product);

    always_ff @(posedge core_clk) begin
        addend <= pair_tag[0] ? 40'(triple_sum) : (40'(triple_sum) <<< 12);
    end

    // The sum that an addend goes to is decoded from the pair tag and registered beside the addend,
    // so that the adder's input mux and each write enable start from a flop. The mux has its own
    // copy and each sum its own write enable, kept as flops of their own in synthesis.
    logic [3:0] pair_destination;
    logic [3:0] accumulate_select;
    logic [3:0] accumulate_write;

    always_comb begin
        case (pair_tag[3:1])
            3'd2: pair_destination = 4'b0001;
            3'd3: pair_destination = 4'b0010;
            3'd4: pair_destination = 4'b0100;
            default: pair_destination = 4'b1000;
        endcase
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        accumulate_select <= pair_destination;
    end

    for (genvar destination = 0; destination < 4; destination++) begin : g_accumulate_write
        (* keep *)
        always_ff @(posedge core_clk) begin
            accumulate_write[destination] <= pair_valid && pair_destination[destination];
        end
    end

    assign accumulated = ({40{accumulate_select[0]}} & determinant)
        | ({40{accumulate_select[1]}} & numerator0)
        | ({40{accumulate_select[2]}} & numerator1)
        | ({40{accumulate_select[3]}} & numerator2);

    assign accumulate_sum = accumulated + addend;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_PRODUCT_ISSUE[5:0]) begin
            determinant <= '0;
            numerator0 <= '0;
            numerator1 <= '0;
            numerator2 <= '0;
        end else begin
            if (accumulate_write[0]) begin
                determinant <= accumulate_sum;
            end
            if (accumulate_write[1]) begin
                numerator0 <= accumulate_sum;
            end
            if (accumulate_write[2]) begin
                numerator1 <= accumulate_sum;
            end
            if (accumulate_write[3]) begin
                numerator2 <= accumulate_sum;
            end
        end
    end

    // reciprocal of the determinant's 12-bit mantissa, R = floor(2^23 / dm), by a 13-step restoring division
    logic [5:0]  determinant_length;
    logic        solvable;
    logic [11:0] determinant_mantissa;
    logic [12:0] reciprocal_remainder;

    function automatic logic [11:0] mantissa_of(input logic [39:0] magnitude, input logic [5:0] length);
        logic [11:0] result;
        if (length > 6'd12) begin
            result = 12'(magnitude >> (length - 6'd12));
        end else begin
            result = 12'(magnitude << (6'd12 - length));
        end
        return result;
    endfunction

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_DETERMINANT_LENGTH[5:0]) begin
            solvable <= (determinant > 0);
            determinant_length <= bit_length(50'(determinant));
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_DETERMINANT_MANTISSA[5:0]) begin
            determinant_mantissa <= mantissa_of(40'(determinant), determinant_length);
            reciprocal_remainder <= 13'd1024;
            reciprocal <= '0;
        end else if (busy && step >= STEP_RECIPROCAL[5:0] && step < STEP_MANTISSA_ISSUE[5:0]) begin
            logic [13:0] trial;
            logic [14:0] difference;
            trial = {reciprocal_remainder, 1'b0};
            difference = 15'(trial) - 15'(determinant_mantissa);
            if (!difference[14]) begin
                reciprocal_remainder <= 13'(difference);
                reciprocal <= {reciprocal[11:0], 1'b1};
            end else begin
                reciprocal_remainder <= 13'(trial);
                reciprocal <= {reciprocal[11:0], 1'b0};
            end
        end
    end

    // mantissas of the numerators
    logic [39:0] numerator_magnitude [3];
    logic [5:0]  numerator_length [3];
    logic        negative [3];

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_NUMERATOR_MAGNITUDE[5:0]) begin
            negative[0] <= numerator0[39];
            negative[1] <= numerator1[39];
            negative[2] <= numerator2[39];
            numerator_magnitude[0] <= numerator0[39] ? 40'(-numerator0) : 40'(numerator0);
            numerator_magnitude[1] <= numerator1[39] ? 40'(-numerator1) : 40'(numerator1);
            numerator_magnitude[2] <= numerator2[39] ? 40'(-numerator2) : 40'(numerator2);
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_NUMERATOR_LENGTH[5:0]) begin
            for (int unit = 0; unit < 3; unit++) begin
                numerator_length[unit] <= bit_length(50'(numerator_magnitude[unit]));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_NUMERATOR_MANTISSA[5:0]) begin
            for (int unit = 0; unit < 3; unit++) begin
                mantissa[unit] <= mantissa_of(numerator_magnitude[unit], numerator_length[unit]);
            end
        end
    end

    // q = sign(N) * min(scale(nm * R, bitlen(det) + 8 - bitlen(N)), 2^23 - 1); R = 4096 only for
    // dm = 2048, and the multipliers take its low 12 bits, so that case adds nm << 12 instead
    logic signed [23:0] signed_quotient [3];
    logic signed [7:0]  exponent [3];

    // with nm and R both at least 2^11 the product is at least 2^22, so any left shift saturates
    function automatic logic [22:0] quotient_magnitude(input logic [24:0] value, input logic signed [7:0] shift);
        logic [24:0] shifted;
        logic [22:0] result;
        if (shift < 0) begin
            result = 23'h7fffff;
        end else begin
            shifted = (shift > 8'sd24) ? 25'd0 : (value >> shift[4:0]);
            result = (shifted > 25'h7fffff) ? 23'h7fffff : 23'(shifted);
        end
        return result;
    endfunction

    logic [22:0] quotient [3];

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_QUOTIENT[5:0]) begin
            for (int unit = 0; unit < 3; unit++) begin
                logic [24:0] mantissa_product;
                mantissa_product = reciprocal[12] ? {1'b0, mantissa[unit], 12'd0} : 25'(product[unit]);
                quotient[unit] <= quotient_magnitude(mantissa_product, 8'(determinant_length) + 8'sd8 - 8'(numerator_length[unit]));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (sign_load) begin
            for (int unit = 0; unit < 3; unit++) begin
                if (!solvable || numerator_length[unit] == 6'd0) begin
                    signed_quotient[unit] <= '0;
                end else if (negative[unit]) begin
                    signed_quotient[unit] <= -24'(quotient[unit]);
                end else begin
                    signed_quotient[unit] <= 24'(quotient[unit]);
                end
            end
            exponent[0] <= 8'(right_shift) - 8'(column0) - 8'sd9;
            exponent[1] <= 8'(right_shift) - 8'(column1) + 8'(amp_exponent) - 8'sd18;
            exponent[2] <= 8'(right_shift) - 8'(column2) + 8'(amp_exponent) - 8'sd12;
        end
    end

    // step = scale(q, -e), clamped; every bound lies far inside the specification's 32-bit saturation,
    // so clamping the unsaturated value gives the same result, and from a shift of 16 on any nonzero
    // quotient lies beyond every bound
    function automatic logic signed [39:0] unclamped_step(input logic signed [23:0] value, input logic signed [7:0] shift);
        logic signed [39:0] result;
        logic [7:0] amount;
        if (shift >= 8'sd16) begin
            if (value == 0) begin
                result = '0;
            end else if (value < 0) begin
                result = -40'sd1 <<< 38;
            end else begin
                result = 40'sd1 <<< 38;
            end
        end else if (shift >= 0) begin
            result = 40'(value) <<< shift[3:0];
        end else begin
            amount = 8'(-shift);
            if (amount > 8'd31) begin
                amount = 8'd31;
            end
            result = 40'(value >>> amount[4:0]);
        end
        return result;
    endfunction

    function automatic logic signed [39:0] clamp_step(input logic signed [39:0] value, input logic signed [39:0] bound);
        logic signed [39:0] result;
        result = value;
        if (value < -bound) begin
            result = -bound;
        end
        if (value > bound) begin
            result = bound;
        end
        return result;
    endfunction

    function automatic logic signed [31:0] clamp_signed(input logic signed [31:0] value, input logic signed [31:0] low, input logic signed [31:0] high);
        logic signed [31:0] result;
        result = value;
        if (value < low) begin
            result = low;
        end
        if (value > high) begin
            result = high;
        end
        return result;
    endfunction

    logic signed [15:0] amp_step;
    logic signed [8:0]  mu_step;
    logic signed [10:0] width_step;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_CLAMP[5:0]) begin
            amp_step <= 16'(clamp_step(unclamped_step(signed_quotient[0], exponent[0]), 40'(old_amp >> 1)));
            mu_step <= 9'(clamp_step(unclamped_step(signed_quotient[1], exponent[1]), 40'sd128));
            width_step <= 11'(clamp_step(unclamped_step(signed_quotient[2], exponent[2]), 40'sd512));
        end
    end

    // new parameters
    logic signed [17:0] amp_sum;
    logic signed [17:0] mu_sum;
    logic signed [24:0] width_product;

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_APPLY[5:0]) begin
            amp_sum <= 18'(old_amp) + 18'(amp_step);
            mu_sum <= 18'(old_mu) + 18'(mu_step);
            width_product <= 25'(signed'({1'b0, old_s}) * width_step);
        end
    end

    logic signed [24:0] width_sum;

    assign width_sum = 25'(signed'({1'b0, old_s})) - (width_product >>> 12);

    always_ff @(posedge core_clk or negedge core_pipe_rst_n) begin
        if (!core_pipe_rst_n) begin
            solve_done <= 1'b0;
        end else begin
            solve_done <= busy && step == STEP_DONE[5:0];
        end
    end

    always_ff @(posedge core_clk) begin
        if (busy && step == STEP_DONE[5:0]) begin
            new_amp <= 15'(clamp_signed(32'(amp_sum), 32'sd1, 32'sd32767));
            new_mu <= 16'(clamp_signed(32'(mu_sum), 32'sd0, 32'sd61439));
            new_s <= 13'(clamp_signed(32'(width_sum), 32'sd64, 32'sd4096));
        end
    end

endmodule
